==================================================
Run frozen: the frozen RTL from synthesis to GDS
==================================================

This run takes the frozen RTL (commit 8071f69) through every stage of the
flow with ``make synth floorplan pdn place scan cts groute droute finish``,
on the outline of the specification's section *RTL freeze and outline*.
Placement has no crossbar region. The global route stage repairs slew,
setup and hold on the global routes before the detailed route.

Synthesis to clock tree
=======================

The RTL changes since the route trial (registered ``fetch_ack``, the
collector's registered copy-out and result skid, the lane's tenth stage,
the split statistics adders and the reset copies) took the placed slack from
hundreds of picoseconds to a few:

.. code-block:: text

   cells      151379
   LVT        151369  100.0%
   Chip area for module '\cdm': 19302.126660
   PASS start utilization 0.559, planned 0.56
   wns max -71.90            (global placement and repair)
   wns max -2.84             (detailed placement)
   Design area 39503 um^2 56% utilization.
   wns max -74.32            (scan)
   PASS 16 chains of 1414 1415 1415 1415 1415 1414 1415 1415 1415 1415 1414 1415 1415 1415 1415 87 flops, one clock each, ending clear of synchronizers
   Total number of Buffers Inserted: 1577.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 9602 hold buffers.
   wns max -1.10
   worst slack min -24.58
   SLVT cells 1357 of 163663 (0.8%)

The clock tree's latency at SS runs from 370 to 527 ps on ``clk``. The hold
misses left after the tree are scan hops from a lane's gated branch to a
bank or the site loader, whose flops are clocked up to 95 ps later at FF.

Global route
============

The first global route had no overflow after four extra iterations, and
1.59 m um of wire. On its parasitics setup missed by 65 ps, hold by 28 ps at
FF, and about 70 scan enable pins were over the 320 ps slew limit. The
scan enable is a constant under the functional constraints, so repair had
left its nets alone. The stage now lifts the case analysis for the slew
repair, as the scan stage does, and repairs setup and hold on the routes.

=========================  ==============  ==============
figure                     first route     after repair
=========================  ==============  ==============
setup WNS at SS            -64.6 ps        -1.8 ps
setup TNS at SS            -4,394 ps       -2.4 ps
hold worst (SS and FF)     -28.2 ps        +14.6 ps
slew violations            about 70        0
overflow                   0               0
standard cells             163,663         164,818
SLVT share                 0.8%            0.9%
=========================  ==============  ==============

.. code-block:: text

   [INFO RSZ-0034] Found 25 slew violations.
   [INFO RSZ-0038] Inserted 44 buffers in 23 nets.
   [INFO RSZ-0046] Found 935 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1046 hold buffers.
   overflowing gcells after repair 0
   wns max -1.75
   tns max -2.42
   worst slack min 14.59

The congestion map (``congestion.png`` beside this record) is even. By
8 x 8 tiles the mean usage is 58% to 83%, and 14.5% of the map's cells are at
or above 90%, mostly along the bank pairs.

Detailed route and GDS
======================

The detailed route (13 threads) ended with no violation after five
iterations in 54 minutes. Its memory peaked at 47.7 GB, so the machine's
48 GB needed a swap file, of which it used about 10 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47172.
   [INFO DRT-0199]   Number of violations = 7210.
   [INFO DRT-0199]   Number of violations = 5333.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1306876 um.
   Total number of vias = 1809751.
   [INFO DRT-0267] cpu time = 10:09:25, elapsed time = 00:54:28, memory = 42391.13 (MB), peak = 47744.86 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 208646 filler instances.
   GDS written to /work/main/build/cdm/6_final.gds

``routed.png`` beside this record shows where each unit's flops landed in
the final database.

Sign-off
========

``make signoff`` ran the whole ``signoff run signoff/cdm.toml`` (both modes,
corners SS, TT and FF) with ``--record`` and the project's own checks on
this build. The first attempt was stopped once its structure check had
failed on the two reserved bits of the result word. They are now listed as
constant outputs, and the run was started again:

.. code-block:: text

   SIGNOFF FAIL cdm (not signed off): 25 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record
   fail drop/VDD: 9.504 % (at most 3), 66.5 mV at u_profile.u_prof_0.u_macro (281.873, 157.392)
   fail drop/VSS: 8.8649 % (at most 3), 62.1 mV at u_stats.u_map_1.u_macro (290.024, 54.864)
   fail hold/func/SS: -0.000119 ns (at least 0), lane[5].u_lane.profile[514]$_DFFE_PP_/QN to u_collect.copy_data[365]$_DFF_P_/SI; 1 of 44908 endpoints miss, by 0.000119 ns in all
   fail slew/func/SS: 5 pins over; worst _274091_/A 0.3495 ns (at most 0.32), _264969_/A 0.3302 ns (at most 0.32)
   fail slew/func/TT: 107.58 ps (at most 60), u_collect.copy_buffer[1]$_DFFE_PP_/CLK; 42 of 21313 pins over
   figures: ... cell_area_um2=22340 wire_length_um=1.3069e+06 power_mw=134.91 period_ns=0.8889 setup_slack_ns=0.000219 hold_slack_ns=-0.000119 ...
   PASS scan_shift
   PASS four_state
   PASS floorplan
   PASS final
   signoff: 4 passed, 1 failed

Setup is met in both modes at every corner, by 0.2 ps. Design, bench,
coverage, mutants (survivors 21, 104 and 106), gate-level simulation on both
netlists, equivalence, RTL match, structure, crossings, LVS (metal traced to
the cells' pins, the kit has no LVS deck), DRC (155 of 775 windows, the
deck's choice), routing, placement, grid, power, parasitics, corners, SDC,
constraints, exceptions, goals and faults passed. The same misses are
listed in ``signoff/pending``.

The drop is the largest miss. The static drop is about 7% even at the cells
next to a bump, and 5.4% at the best pin, so most of it lies between the
bump's feed point and the rails: 1.6 um M8 and M9 straps at 21.6 um, fed at
one point a bump, and the via stacks below them. The sign-off power of
134.9 mW is also a third above the integration notes' estimate. The next
grid needs wider and denser M8 and M9 straps and a denser M7, and the feed
points should follow the strap under the whole pad. None of this was tried
in this run, because the grid sits below every later stage.

Not done in this run: an ECO for the one hold endpoint and the slew pins,
and any change to the grid.

=========================  ==============  ==============
figure                     global route    sign-off
=========================  ==============  ==============
setup WNS at SS            -1.8 ps         +0.2 ps
hold worst                 +14.6 ps        -0.12 ps (SS)
slew violations            0               5 (SS)
router violations          (none yet)      0
static drop VDD / VSS      (not run)       9.50% / 8.86%
=========================  ==============  ==============
