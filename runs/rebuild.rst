=========================================
Rebuild run: repeatable stages and an ECO
=========================================

A clean build of release 1.0's commit (147f30f, with an empty build folder)
did not reproduce its sign-off. It ended SIGNOFF FAIL on setup at SS
(-11.3 ps, 11 of 44,912 endpoints, worst in ``lane[4]``'s measurement unit
from ``edge_bits`` to ``product_sum``), and the committed Liberty views no
longer matched. The build agreed with the closure run up to the global route
(151,379 cells, 4,346 hold buffers, -0.95 ps), counted 46,367 markers in the
first iteration of the detailed route where the closure run had 46,548,
came out at -4.80 ps before the ECO and at -11.29 ps after it. The ECO had
repaired on the extracted routes, then removed every signal wire and routed
the block again, so its repair did not survive. Release 1.0's +12.2 ps
came from one such reroute.

This run rebuilds the block in a fresh build folder on this machine and
measures which stages repeat, then changes the clock tree, the ECO and the
timing models. Every stage ran on the pinned thread counts of ``make``
(8, and 12 for the detailed route).

Repeatability
=============

Each stage up to the scan stage was built again in a new folder in a new
session and compared with the closure run's build, whose content stamps
match the committed flow. The detailed route was then run a second time on
the closure run's global route database.

==========================  ===============================  ===========================
stage                       compared                         result
==========================  ===============================  ===========================
synthesis                   ``1_synth.v``                    equal (md5)
floorplan, power grid       ``2_floorplan.odb``, ``3_pdn``   equal
global and detailed place   ``4_1_global.odb``, ``4_place``  equal
scan                        ``5_scan.odb``                   equal
detailed route, 12 threads  ``6_3_route.odb`` (sha256)       equal, markers per
                                                             iteration equal
clock tree, twice           ``6_1_cts.odb``                  two cells mirrored apart
==========================  ===============================  ===========================

The two detailed routes gave 46,548, 6,830, 4,685, 164, 6, 2, 2 and 0
markers in their eight iterations, and the same database bit for bit
(sha256 603d3b6b...). The second one took 56 min with a peak of 38.7 GB.
So the router repeats exactly at a fixed thread count on this machine, and
the difference that the clean build of release 1.0 saw at its first
iteration did not come from the router's threads. That build's folder is
not on this machine, so its databases could not be compared with these,
and we have not found the cause.

The clock tree stage, run twice on the same scan database with the new
script below, gave the same netlist and the same cell positions, but
``optimize_mirroring`` flipped two cells (``_207662_`` and a hold buffer)
the other way in the second run. Everything else in the two DEF files was
equal. That pass now stays out of the clock tree stage; the check of the
changed stage is under Clock tree below.

Clock tree
==========

The tree stage's leaf split now moves both buffers to their halves, as the
ECO's does (one shared ``flow/clock_leaves.tcl``), and each lane branch is
padded until its leaves lie within 10 ps of its latest one plus one pad
(clock tree notes, section Lane branch balance). Skew by
``scripts/clock_skew.tcl`` on the clock tree database at SS:

==============================  ==============  ==============
figure                          closure run     this run
==============================  ==============  ==============
spread, all registers           78.4 ps         64.0 ps
spread, SRAM clock pins         39.2 ps         39.2 ps
spread, ``lane[0]``             61.5 ps         23.6 ps
spread, ``lane[1]``             26.4 ps         22.5 ps
spread, ``lane[2]``             43.0 ps         23.9 ps
spread, ``lane[3]``             42.3 ps         24.8 ps
spread, ``lane[4]``             37.2 ps         19.6 ps
spread, ``lane[5]``             77.4 ps         24.4 ps
pairs within a lane, worst      -52.3, +50.0    -23.4, +22.1
lane pad buffers                0               218
hold buffers at the tree        4,346           4,445
setup after the tree            0.0 ps          -2.3 ps
==============================  ==============  ==============

The trials of other tree settings that led to the pads ran on the same
scan database with a study script that is not part of the flow, and their
figures are quoted in the clock tree notes only.

Two more runs of the stage without the mirroring pass, on the same scan
database, gave equal databases (sha256 f064a75d...), with 218 pad buffers,
4,445 hold buffers and -4.88 ps of setup after repair in both.

With the pads the clock tree and global route stages end with less setup
slack than before (-2.3 ps after the tree and -7.8 ps after the repair on
the global routes, against 0.0 and -0.95 ps in the closure run). The worst
paths run inside the measurement units, where the unbalanced leaves of the
closure run had happened to give their capture registers a later clock.
The ECO takes the difference up.

ECO
===

Why the kept wires failed
-------------------------

A study of OpenROAD's ECO route on the platform's small example design
found the cause of the closure run's first ECO, which had kept the wires of
untouched nets and then crashed with 5.5 million markers.
``extract_parasitics`` rewrites every signal wire in memory and drops the
router's patches. That ECO extracted and routed in one session, so the
router found rewritten wires everywhere and repaired them. With the
extraction in a session of its own, which never writes a database, the
router kept the wires of untouched nets. The global route guides of every
net are in the routed database, and ``global_route -start_incremental``
takes them from there. The study also showed that a touched net without
guides is skipped by the router with no message, so the stage checks for
that and for ``design_is_routed`` after the route.

The stage
---------

``flow/eco.sh`` runs passes of three sessions: extraction
(``flow/extract.tcl``), timing check and repair (``flow/eco.tcl``), and the
route of the touched nets without timing data (``flow/eco_route.tcl``). A
pass ends at the check when the extracted timing holds the acceptance
margins (5 ps setup and hold, no slew or load violation, no clock leaf over
50 ps at SS), and repairs to 10 ps otherwise (clock tree notes, section
Margins).

On the closure run's routed database the first pass repaired 136 cells and
touched 297 nets, and its route kept every other wire:

==========================================  ==============  ==============
figure (flow's extraction)                  before          after one pass
==========================================  ==============  ==============
setup at SS                                 -3.74 ps        +6.83 ps
hold                                        +2.42 ps        +7.98 ps
slew or load violations (both corners)      41              0
clock leaves over 50 ps at SS               2               0
router markers, first iteration             --              1,029
router iterations to none                   --              6
==========================================  ==============  ==============

The repair had aimed at +10 ps and the route of the touched nets took
3.2 ps of it back, so the check accepted the result after one pass.

The pass was run twice on that database. The extraction files differed only
in their date line and the repaired databases were equal (sha256
36fccc54...). The route of the second one was not run, because it needs
39 GB and the machine was routing the rebuild at the time.

The rebuild's ECO
-----------------

The rebuild ran the stage on its own routed database (the clock tree stage
of commit a5c46bf, still with the mirroring pass). Its first check read:

.. code-block:: text

   ECO check: setup -10.06 ps, hold -31.12 ps, 35 slew or load violations, 1 slow clock leaves
   ECO: 74 cells new, moved or resized, 143 nets touched

The hold miss is ``scan_in[8]`` to ``dbg_bank[2]``, an input port straight
into a scan input, and the worst setup path runs inside ``lane[3]``'s
measurement unit (``left_rising`` to ``edge_high[9]``) through an OR3x1
that drives a long wire at 170 ps of slew. The route of the touched nets
stopped at 90% of its first iteration on DRT-1231, at the scan enable pin
of ``u_collect.rob_cd[86]``, whose net the ECO had not touched. The stage
now routes again with the nets of such pins ripped up, and the second try
went past that point. It took 32 min and peaked at 42.5 GB, over the 40 GB
that the stages are held to, against 38.9 GB for the try that stopped.
The check after the pass accepted it:

.. code-block:: text

   ECO check: setup 10.52 ps, hold 7.36 ps, 0 slew or load violations, 0 slow clock leaves
   ECO accepted after 1 repair passes

The finish stage, the views and the sign-off of this database were not run
in this session. It is not the release candidate either, since its clock
tree stage still had the mirroring pass.

Memory and time
===============

=====================================  ==========  ==========  =============
session                                threads     time        peak memory
=====================================  ==========  ==========  =============
detailed route                         12          56 min      38.7 GB
ECO extraction                         4           1.2 min     0.9 GB
ECO timing check and repair            4           7 min       6.6 GB
ECO route of 297 nets                  12          35 min      39.6 GB
ECO route of 143 nets, rebuild, 2nd    12          32 min      42.5 GB
=====================================  ==========  ==========  =============

The ECO's route no longer holds timing data, but its peak is that of the
detailed route, because the router's first iteration sweeps the whole die
and its memory grows through it as in a full route. The detailed route and
the first ECO route stay within 40 GB, and the rebuild's second ECO route
did not (42.5 GB). The stages now write their time and peak memory to
``logs/usage.txt``, so the release build will give the figures of every
stage.
