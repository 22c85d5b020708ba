=============
Release 1.0.1
=============

Release 1.0.1 replaces release 1.0, whose sign-off came from a build folder
carried through four ECO passes and which a clean build did not reproduce
(README, section Status). It is the design of release 1.0 (RTL frozen at
commit 8071f69) built by the flow of the run record "Rebuild run" with one
``make`` from a clean checkout and an empty build folder.

Build
=====

A fresh clone of commit e8091f7, with ``build`` linked to a new, empty
folder on a machine of 15 cores and 47 GiB (with 24 GiB of swap, unused by
the build), ran ``make build/cdm/6_final.gds`` and then ``make views``
from 20:26 to 23:47 UTC on 2026-12-23. Commit 6d22ad3 adds to it only the
Liberty views and the integration notes' table that this ``make views``
wrote, and the sign-off runs below built nothing: their ``make signoff``
found every stage up to date.

Time and peak memory of each stage, from ``logs/usage.txt`` (GNU time's
wall time and maximum resident size; 1 GB here is 10^6 kB of that
figure):

=========================  =======  ==========  ===========
stage or session           threads  time        peak memory
=========================  =======  ==========  ===========
synthesis                  (yosys)  2.2 min     1.0 GB
floorplan                  8        0.2 min     0.8 GB
power grid                 8        0.4 min     0.9 GB
global placement           8        37.3 min    1.7 GB
detailed placement         8        1.5 min     1.9 GB
scan                       8        1.6 min     2.1 GB
clock tree                 8        17.5 min    3.6 GB
global route               8        11.3 min    4.9 GB
detailed route             12       60.3 min    39.4 GB
ECO extraction, pass 1     8        1.2 min     0.9 GB
ECO timing, pass 1         8        6.1 min     6.6 GB
ECO route, pass 1          12       32.1 min    42.1 GB
ECO extraction, check 2    8        1.1 min     0.9 GB
ECO timing, check 2        8        2.8 min     5.0 GB
finish                     8        0.5 min     1.2 GB
views (not in usage.txt)   8        19 min      --
=========================  =======  ==========  ===========

The ECO's route is over the 40 GB that the stages are held to, and the
detailed route is within 0.6 GB of it (README, section Open items).

Stages
======

=====================  =====================================================================
stage                  result (flow's own reports)
=====================  =====================================================================
synthesis              151,379 cells
clock tree             218 lane pad buffers, 4,445 hold buffers; setup -5.36 ps, hold +13.79 ps
global route           no overflow; first route setup -59.2 ps, hold -6.9 ps; after repair
                       -3.37 ps and +14.40 ps (320 hold buffers)
detailed route         46,514 / 6,662 / 4,871 / 213 / 9 / 1 / 1 / 0 markers in eight
                       iterations
ECO, first check       setup +4.44 ps, hold -23.69 ps (scan path into ``dbg_bank[2]``),
                       20 slew or load violations, 1 clock leaf over 50 ps
ECO, one pass          63 cells new, moved or resized, 131 nets touched; route of those nets
                       598 / 77 / 73 / 0 markers
ECO, second check      setup +9.77 ps, hold +7.30 ps, no violation, no slow leaf: accepted
=====================  =====================================================================

The flow's last extracted figures (+9.77 ps setup, +7.30 ps hold) and the
sign-off's (below) agree: setup +9.77 ps in both, hold +7.30 ps at the flow's check
against +10.28 ps at sign-off's FF, where the flow's check reads its
worst hold over both corners from one extraction.

Stage reruns
============

Every rerun below used the same input and the pinned thread count, and
compared the output databases by sha256.

===============================================  ==================================  ==========
rerun                                            compared                            result
===============================================  ==================================  ==========
second clean clone and build folder, same        ``1_synth.v``, ``2_floorplan``,     equal
commit, in parallel with the release build       ``3_pdn``, ``4_1_global``,
                                                 ``4_place``, ``5_scan``,
                                                 ``6_1_cts``, ``6_2_grt``
the clock tree stage against the two runs of     ``6_1_cts.odb`` (sha256 f064a75d)   equal
the run record "Rebuild run" on another machine
ECO route of pass 1, second session on the       ``pass_1_routed.odb`` (sha256       equal;
release build's repaired database                8d185b4a), markers per iteration    equal
detailed route, closure run's global route       ``6_3_route.odb``, markers          equal
(run record "Rebuild run")
ECO timing session, closure run's routed         repaired database                   equal
database (run record "Rebuild run")
===============================================  ==================================  ==========

The second ECO route took 33.7 min and peaked at 42.5 GB, beside the views
of the release build. No spread was found at a fixed thread count, so the
margins of the clock tree notes (section Margins) stand: repair to 10 ps
and accept at 5 ps, which cover the flow's extraction against the
sign-off's.

Views
=====

``make views`` on the same build folder wrote the views in 19 min, one
OpenROAD session a corner for the timing models. The LEF was equal to the
committed one; the three Liberty files were renewed and committed in
6d22ad3. ``pin_timing.rst`` put every interface of the models within
0.8 ps of the block's own timing at SS, TT and FF (``site_in`` early at SS,
0.8 ps optimistic for hold, the largest), and the outputs equal to it. The
integration notes (section Timing model) carry that table. Mean clock
arrival at the registers, which the views' SDC takes as the latency of the
budgets' virtual clocks: ``clk`` 395.4 / 302.0 / 250.1 ps and
``ring_clk`` 151.8 / 124.6 / 109.2 ps at SS / TT / FF.

Sign-off
========

Recording run
-------------

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=12 make signoff`` on commit 6d22ad3, from
00:02 to 00:42 UTC on 2026-12-24, built nothing and ended:

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cdm: 30 passed; not applicable: frozen, antenna, levels, record
   signoff: 7 passed, 0 failed

The seven are the sign-off run and the project's own six checks (scan
shift, four-state, floorplan, final, copies, timing model).

==========================  =========================  ==========================
figure                      release 1.0 (closure run)  release 1.0.1
==========================  =========================  ==========================
setup slack, func SS        +12.2 ps                   +9.8 ps
hold slack, FF              +8.0 ps                    +10.3 ps
worst slew, SS              275.7 ps                   270.3 ps
clock slew, TT              51.6 ps                    36.6 ps
clock port skew, clk        --                         19.5 / 24.1 / 28.8 ps (SS/TT/FF, at most 44.4)
static drop VDD, VSS        1.48%, 1.39%               1.49%, 1.41%
power, TT workload          135.0 mW                   135.0 mW
cell area                   21,817 um2                 21,850 um2
wire length                 1,283,980 um               1,284,636 um
SLVT share                  0.9%                       1.1% of 157,877 cells
site rate, bank latency     97.33%, 6 (spread 0)       97.33%, 6 (spread 0)
==========================  =========================  ==========================

Worst paths
-----------

The five worst setup paths of the functional mode at SS, and its five worst
hold paths at FF, from the sign-off's path reports
(``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of the
recording run), excerpted by ``scripts/path_excerpt.py``. Times in ps;
the capture clock of a setup path is given within its own cycle.

.. code-block:: text

   ============================================  ====================================================  =====  ============  =============  =======  ========  =====
   start point                                   end point                                             group  launch clock  capture clock  arrival  required  slack
   ============================================  ====================================================  =====  ============  =============  =======  ========  =====
   lane[3].u_lane.u_measure.left_rising$_DFF_P_  lane[3].u_lane.u_measure.edge_high[9]$_DFF_P_         clk    433.8         377.1          1240.3   1250.0    9.8
   lane[3].u_lane.measure_select[25]$_DFF_P_     lane[3].u_lane.u_measure.reference_right[14]$_DFF_P_  clk    437.2         375.0          1259.4   1270.0    10.7
   lane[5].u_lane.u_measure.left_rising$_DFF_P_  lane[5].u_lane.u_measure.edge_high[12]$_DFF_P_        clk    472.0         399.9          1277.0   1288.0    11.0
   lane[5].u_lane.u_measure.left_rising$_DFF_P_  lane[5].u_lane.u_measure.edge_low[8]$_DFF_P_          clk    472.0         402.7          1285.8   1297.9    12.1
   lane[5].u_lane.fill_orient[0]$_SDFF_PP0_      lane[5].u_lane.minimum[2]$_DFFE_PP_                   clk    469.1         396.7          1265.3   1278.2    12.9
   ============================================  ====================================================  =====  ============  =============  =======  ========  =====

.. code-block:: text

   =============================================  ================================================  =====  ============  =============  =======  ========  =====
   start point                                    end point                                         group  launch clock  capture clock  arrival  required  slack
   =============================================  ================================================  =====  ============  =============  =======  ========  =====
   lane[1].u_lane.u_measure.edge_low[17]$_DFF_P_  lane[5].u_lane.u_measure.product_sum[11]$_DFF_P_  clk    224.3         288.5          293.3    283.1     10.3
   u_stats.update_word[51]$_DFFE_PP_              u_stats.u_map_1.u_macro                           clk    232.8         296.3          339.2    328.9     10.3
   u_stats.update_word[15]$_DFFE_PP_              u_stats.u_map_1.u_macro                           clk    249.2         296.3          339.3    328.9     10.4
   lane[3].u_lane.profile[284]$_DFFE_PP_          lane[3].u_lane.profile[283]$_DFFE_PP_             clk    234.7         282.2          284.4    273.9     10.5
   u_stats.update_word[74]$_DFFE_PP_              u_stats.u_map_1.u_macro                           clk    235.4         296.3          339.4    328.9     10.5
   =============================================  ================================================  =====  ============  =============  =======  ========  =====

The worst setup path is the one that the rebuild's first ECO check found
(``lane[3]``, ``left_rising`` to ``edge_high[9]``), and all five lie inside
the measurement stages of ``lane[3]`` and ``lane[5]``. With the derates,
launch and capture clocks differ by 57 to 72 ps on them, of which the
common part of the tree gives back 42 to 56 ps as reconvergence credit. The
hold paths are scan shifts into the next flop's scan input (across lanes in
the first) and the write data of a statistics SRAM.

Release run
-----------

``signoff run signoff/cdm.toml --release -j 12`` on the checkout of the
recorded commit 2185fb4, with no change in its tree, over the same build
folder, ran from 00:43 to 01:12 UTC on 2026-12-24 and ended:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cdm: 31 passed; not applicable: frozen, antenna, levels

``lock`` found the limits, the testbench and its cases equal to the locked
copy, and ``record`` found all 19 figures within their bounds of
``runs/signoff.csv``. Its figures were those of the recording run to the
last digit. The tag ``release-1.0.1`` names commit 2185fb4.

Not checked
===========

* Antenna: the kit has no antenna rules (N/A).
* DRC: the deck ran on 155 of the die's 775 windows, and 77,893 markers
  lie in 15 rules that stock blocks break too, which the check does not
  judge. The SRAMs are black boxes taken as their LEF pins.
* The SRAMs are the kit's stub views, so their timing is typical only and
  their power is the specification's figure and the stubs' clock-pin energy.
* Three of 66,519 compare points of the ``rtl`` check rest on 20,000 random
  cycles, not on a proof.
* A second clean build was run only up to the global route; its detailed
  route, ECO and sign-off were not run (README, section Open items).
