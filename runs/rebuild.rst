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
setup after the tree            +0.4 ps         -4.9 ps
==============================  ==============  ==============

The trials of other tree settings that led to the pads ran on the same
scan database with a study script that is not part of the flow, and their
figures are quoted in the clock tree notes only.
