===================================================
Closure run: power grid, clock tree, scan order, ECO
===================================================

This run takes the frozen RTL (commit 8071f69) from the power grid stage to
the sign-off with the fixes that the whole sign-off run of run ``frozen``
asked for. Synthesis and the floorplan were reused from run ``frozen``, whose
inputs had not changed (the content stamps of ``make`` showed it). The run
is ``make finish`` followed by ``make views`` and ``make signoff``, on 8
threads a stage and 12 for the two detailed routes.

What changed
============

* Power grid. The per-level study of run ``frozen`` (floorplan notes,
  section Power grid) put 8.5 of its 9.5% drop in M9 and the single feed
  points. M8 and M9 now carry 1.8 um straps every 10.8 um, two of each net
  under every pad, and each pad feeds its straps along the length it
  covers. The M1 to M2 vias stand one a rail pitch instead of a full array.
* Clock tree. Each SRAM gets a leaf buffer of its own, leaves whose slew
  estimate at SS is over 55 ps are split, and the scan chains are
  restitched by clock leaf before the hold repair.
* ECO stage. ``flow/eco.tcl`` extracts the routed layout, repairs slew,
  setup (10 ps margin) and hold (10 ps) at SS and FF, and reroutes the
  touched nets.
* The route stage's congestion summary now describes the routes that it
  saves, and ``make`` decides by content.

Placement and clock tree
========================

Placement came out as in run ``frozen`` (-2.84 ps, 147,992 cells, 56%),
since only the grid above M2 changed. The grid judged on the placed
database (``scripts/ir_levels.py`` with the cell power of run ``frozen``
and the specification's SRAM powers, 134.9 mW) drops 1.40% on VDD, against
9.50% for the first grid.

.. code-block:: text

   clock nets split: 13
   scan hops between clock leaves: 10633 before, 1926 after; 22 idle buffers removed
   [INFO RSZ-0046] Found 2755 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4346 hold buffers.
   SLVT cells 1242 of 156916 (0.8%)

Skew by ``scripts/clock_skew.tcl`` on the clock tree database, at SS:

=====================================  ==============  ==============
figure                                 run frozen      this run
=====================================  ==============  ==============
arrival spread, all registers          93 ps           78.4 ps
arrival spread, SRAM clock pins        61 ps           39.2 ps
pair skew, 1st / 99th percentile       -31.1 / 59.5    -31.3 / 59.2
scan hops between clock leaves         7,985           1,926
hold buffers inserted at the tree      9,602           4,346
hold buffers in the database           13,033          6,268
hold slack after the tree              -24.6 ps        +15.0 ps
setup slack after the tree             -1.1 ps         +0.4 ps
standard cells after the tree          163,663         156,916
=====================================  ==============  ==============

The scan order removed most of the hold work. The tree itself is the same,
so the pair percentiles did not move, and the lane branches keep their
spread (``lane[5]`` 77 ps). The SRAMs' own leaves narrowed their spread,
but ``u_site_load.u_sram_0`` is still the latest sink (527 ps at SS), fed
from a level-6 net far from it.

Global route
============

=========================  ==============  ==============
figure                     run frozen      this run
=========================  ==============  ==============
wire length, first route   1.59 m um       1.56 m um
setup WNS, first route     -64.6 ps        -45.5 ps
hold, first route          -28.2 ps        -8.1 ps
setup WNS after repair     -1.8 ps         -0.95 ps
hold after repair          +14.6 ps        +7.0 ps
overflow                   0               0
standard cells             164,818         157,444
SLVT share                 0.9%            0.9%
=========================  ==============  ==============

Usage of the saved routes by layer: M2 49.9%, M3 43.4%, M4 32.2%, M5 17.2%,
M6 23.5%, M7 1.2%. The crossbar box averages 80% in the heat map, with
10.6% of its cells at 90% or more.

Detailed route
==============

With one M1 to M2 via a rail pitch, the router's fixed V1 shapes fell from
4.8 million to 0.62 million:

.. code-block:: text

   [INFO DRT-0033] V1 shape region query size = 622385.
   Completing 20% with 0 violations.
       elapsed time = 00:02:08, memory = 20833.84 (MB).
   [INFO DRT-0199]   Number of violations = 46548.
   [INFO DRT-0267] cpu time = 03:07:54, elapsed time = 00:17:15, memory = 33910.51 (MB), peak = 36432.77 (MB)
   router violations 0

=========================================  ==============  ==============
figure                                     run frozen      this run
=========================================  ==============  ==============
memory at 20% of the first iteration       31.1 GB         20.8 GB
peak memory                                47.7 GB         38.5 GB
threads                                    13              12
iterations to no violation                 5               8
time                                       54 min          59 min
=========================================  ==============  ==============

The peak now leaves about 9 GB of the 48 GB machine free, so the route runs
without swap. The memory still grows through the first iteration (about
2 GB per 10% after the first 20%), which we did not trace further.

On the extracted routes, before the ECO, setup missed by 3.7 ps at SS (TNS
-10.8 ps), hold held +2.4 ps, 16 pins were over the 320 ps slew limit (worst
415 ps) and two leaves of the ring clock were over 50 ps at SS (57.3 and
78.6 ps).

ECO
===

The first ECO repaired 16 slew pins with 24 buffers, setup to +12.1 ps (67
threshold swaps) and hold to +10.0 ps (40 buffers), and split the two ring
clock leaves: 132 cells new, moved or resized. It kept the wires of the
other nets and gave the router the updated guides. The router routed every
net again from its guide, against the kept wires:

.. code-block:: text

   Completing 80% with 4681037 violations.
       elapsed time = 00:12:04, memory = 45954.41 (MB).
   Completing 100% with 5462544 violations.
   Segmentation fault

So the stage now removes every signal wire before the detailed route and
routes the block again on the guides, and the run went on from the ECO.

The second ECO repeated the same repair and then routed the whole block
again: 46,334 markers after the first iteration and none after the
seventh, with a peak of 44.6 GB. That is 6 GB over the detailed route
stage, because the session still holds the extracted parasitics and the
timing graph while it routes.

=====================================  ===============  ===============
figure (extracted, flow's own timing)  before the ECO   after the ECO
=====================================  ===============  ===============
setup WNS at SS                        -3.74 ps         +10.57 ps
setup TNS at SS                        -10.8 ps         0
hold at SS                             +11.1 ps         +15.6 ps
hold at FF                             +2.4 ps          +7.1 ps
pins over the 320 ps slew limit, SS    16 (415 ps)      26 (351 ps)
ring clock leaves over 50 ps at SS     2 (78.6 ps)      split
standard cells                         157,444          157,509
SLVT share                             0.9%             0.9%
=====================================  ===============  ===============

The slew misses left after the ECO are the loads of one net: ``place12393``,
a BUFx24 that placement repair put in, drives 97 pins, and its farthest
AO21 inputs see 351 ps at SS. The ECO's ``repair_design`` judges the nets
that it has just buffered with wire-load models (EST-0027, no parasitics for
new nets), so its fix of that tree did not survive the reroute. A second
repair round on the new extraction would take another full route of the
block (about an hour), which did not fit in this run.

The finish stage then renamed 14 nets that shared their name with the split
clock buffer driving them. The sign-off's gate-level simulation had stopped
on the first netlist (Yosys: cannot add cell ``clkbuf_eco_112392``, a
signal of that name exists), so the sign-off run below is the second one on
this layout.

Sign-off
========

The first whole sign-off run (``make signoff``, both modes) stopped in its
gate-level simulation on the net names, as said above. The second one, on
the renamed netlist, had these results when this record was written (the
routing check was still running):

=============  =========================================  ==============================
check          closure run                                run frozen
=============  =========================================  ==============================
slack          setup and hold pass in both modes          hold -0.12 ps at SS
ir             VDD 1.48%, VSS 1.39% at 135.0 mW           VDD 9.50%, VSS 8.86%
clocks         1 pin over 60 ps at TT (76.3 ps)           42 pins (107.6 ps)
electrical     26 pins over 320 ps (350.8 ps)             5 pins (349.5 ps)
lvs, drc       fail: router patches missing from the GDS  pass
power          135.0 mW                                   134.9 mW
rebuilt        the four committed views match             not configured
=============  =========================================  ==============================

All other checks passed: lock, size, structure, placement, design, bench
(site rate 97.33%), grid, coverage, equiv, crossings, rtl, macros, gatesim
(the longer ``profiles`` and ``overflow`` runs included), mutants (29 of 30,
19 of 20), parasitics, corners, constrained, power. Antenna is N/A (no rules
in the kit). The release run (``signoff run --release``) was started beside
it and stopped, since the run had already failed.

The missing patches come from the ECO stage, which wrote its database after
an extraction that drops the router's patches (the final DEF held 325 patch
rectangles, against 287,890 in run ``frozen``). ``flow/eco.tcl`` now writes
the database first.

Third ECO: write order and slew splits
======================================

The third ECO, from the same routed database, wrote its database before
the second extraction, and took two more fixes from a study of the final
database with the sign-off's SPEF (its version of ``flow/eco.tcl`` was not
committed on its own; the fourth ECO's below changes it):

* Slew. ``net12393`` (driver ``place12393``, BUFx24) has 97 loads in a
  column 62 um tall in the west strip; its wire (29.4 fF) and the pins
  (about 44 fF) give 351 ps at the far AO21 inputs, worst at FF. The ECO
  now splits every signal net whose extracted slew is within the 15% slew
  margin of the 320 ps limit (over 272 ps): the far half of the loads moves
  to a clone of a buffer driver, or to a new BUFx4f behind any other
  driver. The study also read 34 nets between 250 and 272 ps, none over.
* Clock. The ring clock pin over the limit, ``u_ring.frame[34]``, is the
  only load left on leaf buffer ``clkbuf_3_1__f_ring_clk``, 77 um away:
  the tree's splits had taken its other registers to new buffers and left
  it where it stood. Split buffers now move to the centre of the loads that
  they keep.

The ECO split 16 signal nets on the first extraction (the slowest
``net18521``, 415 ps, and ``net12393``, 355 ps) and the two ring leaves,
and changed 139 cells. The router went from 46,676 markers after the first
iteration to none after the eighth, with a peak of 44.6 GB. The final DEF
holds 279,924 patch rectangles, and the sign-off's ``lvs`` and ``drc`` on
it passed (``signoff run --only lvs,drc``): every shape of the database is
in the GDS, and the deck's markers lie only in the 16 rules that stock
blocks break too. The flow's
own extracted timing after it:

.. code-block:: text

   corner SS
   clk                                    16.08
   clk                                    10.63
   split_eco_67134/A                     320.00  383.61  -63.61 (VIOLATED)
   place18521/A                          320.00  366.66  -46.66 (VIOLATED)
   corner FF
   clk                                     6.55
   SLVT cells 1424 of 157505 (0.9%)

Two faults were left. The clone of ``place18521`` took its input from a net
that now ran 254 um across the core (57 fF of wire), so the clone's own
input came out at 384 ps: a clone is only as good as the wire to it, and in
the second ECO ``repair_design`` had buffered that net's long wire itself.
And the ring leaf ``clknet_3_1__leaf_ring_clk`` still came out at 76.5 ps,
because it had one load before the ECO (78.6 ps) and a net with one load
was not split at all, so the buffer never moved.

Fourth ECO: splits after the resizer, lone leaves moved
=======================================================

The fourth ECO, again from the routed database, changes the order and the
lone leaf:

* ``repair_design`` runs first, and buffers long wires as in the second
  ECO. The signal splits follow it, only on nets whose pins it left
  unchanged, since only those still carry an extracted figure.
* A leaf buffer with a single load moves next to it.

On the routed database with the first extraction (a study of the stage up
to its legalization, with placement estimates for the new nets), the ring
leaf buffer moved next to its register (estimated 15 ps), ``net18521`` was
buffered by ``repair_design`` as in the second ECO, and the only split
signal net was ``net12393`` (348.7 ps), whose two halves of 48 and 49 loads
estimate at 42.5 and 47.5 ps.

The stage then ran as in that study: the two ring leaves moved or split,
``repair_design`` put 24 buffers into 16 nets, ``net12393`` was split, setup
repair swapped 67 cells to a faster flavour and hold repair added 40
buffers, 136 cells in all. The router went from 46,589 markers after the
first iteration to none after the eighth, in 59 minutes with a peak of
44.3 GB. The flow's own extracted timing after it:

.. code-block:: text

   max slew
   u_xbar.in_data_q[832]$_DFF_P_/SE      320.00  275.70   44.30 (MET)
   corner SS
   clk                                    14.80
   ring_clk                               34.39
   clk                                    12.17
   corner FF
   clk                                     7.21
   ring_clk                                8.60
   SLVT cells 1433 of 157510 (0.9%)

=====================================  ==============  ==============  ==============
figure (extracted, flow's own timing)  before the ECO  second ECO      fourth ECO
=====================================  ==============  ==============  ==============
setup WNS at SS                        -3.74 ps        +10.57 ps       +12.17 ps
hold at FF                             +2.4 ps         +7.1 ps         +7.21 ps
pins over the 320 ps slew limit        16 (415 ps)     26 (351 ps)     none (275.7 ps)
ring leaf ``clknet_3_1`` at SS         78.6 ps         76.5 ps         moved to its load
cells changed by the ECO                               132             136
router peak memory                                     44.6 GB         44.3 GB
=====================================  ==============  ==============  ==============

The finish stage renamed 15 nets that shared a cell's name.

Sign-off of the final database
==============================

``make views`` renewed the three Liberty models (the LEF came out the same),
and the whole sign-off run (``SIGNOFF_RECORD=1 make signoff``, both modes,
commit 2f23f50, about an hour on 10 jobs) ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2330 s
   PASS  slack        42 of 42 items passed, 2336 s
   PASS  ir           2 of 2 items passed, 2371 s
   PASS  clocks       16 of 16 items passed, 3436 s
   PASS  routing      6 of 6 items passed, 3712 s
   SIGNOFF PASS cdm: 30 passed; not applicable: frozen, antenna, levels, record
   signoff: 6 passed, 0 failed

=============  ==============================  ==============================
check          run frozen                      closure run, final database
=============  ==============================  ==============================
slack          hold -0.12 ps at SS             setup +12.2 ps (SS), hold +8.0 ps (FF)
ir             VDD 9.50%, VSS 8.86%            VDD 1.48%, VSS 1.39%
clocks         42 pins over 60 ps (107.6 ps)   worst 51.6 ps at TT
electrical     5 pins over 320 ps (349.5 ps)   worst 275.7 ps at SS
lvs, drc       pass                            pass
power          134.9 mW                        135.0 mW
cells          164,818                         157,510
=============  ==============================  ==============================

The project's own checks of ``make signoff`` (scan shift, four-state,
floorplan, final, eight copies) passed on the same build, and the run's
figures are in ``runs/signoff.csv``. The flow's setup figure (+12.17 ps at
SS) and the sign-off's (+12.17 ps) agree, and the flow's hold at FF
(+7.21 ps) is 0.8 ps below the sign-off's.

Not checked by this run: antenna (the kit has no rules) and the deck's DRC
outside the 155 of 775 windows that it draws. Three of 66,519 compare
points of the ``rtl`` check rest on random cycles, not on a proof.

