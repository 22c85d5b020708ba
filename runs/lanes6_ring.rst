=========================================
Run lanes6_ring: first placement and scan
=========================================

This is the first run of the bank-ring floorplan on the complete RTL, with
``LANES`` at 6. Synthesis gave 142,207 cells (18,035 um2 in Liberty area) and
24 macros, and the core was sized from that at 286.20 x 229.50 um. Timing is
at SS with the functional constraints and placement parasitics.

::

   cells      142207
   LVT         21490   15.1%
   RVT        106494   74.9%
   SLVT        14223   10.0%
   [INFO IFP-0104] Effective utilization:                0.579
   [INFO GPL-1001] Global placement finished at iteration 438
   [INFO GPL-1014] Final placement area: 25896.14 (+3.53%)
   Design area 39617 um^2 60% utilization.
   wns max -326.49
   tns max -276332.88

Placement was legal with no check_placement violation, and the floorplan
check passed. Timing-driven global placement took most of the 73 minutes of
the stage, in two rebuffering passes over all 131,369 pins.

Scan insertion
==============

The first scan pass failed in two ways, both in the flow and not in the
design.

The flops are rebuilt rather than swapped, because odb refuses a master
with more pins (``ODB-0045 Failed(termSize) to swap``). Constraints read
before that point keep pointers to the old instances, so the ring crossing
exceptions silently dropped out and the frame paths were timed between
``ring_clk`` and ``clk`` edges 0.5 ps apart (-668 ps). The fix was to read the
timing only after the netlist edits.

``scan_en`` then drove 19,558 SE pins. With case analysis holding it at 0,
repair left the net alone (243 ns of slew), and with the pin freed, slew repair
strung 70 BUFx12f in a chain across the core, which put the SE pins 2.5 ns
behind the port. A fanout limit of 24 on every net gave a tree, but it also
split the lanes' wide select nets into slow BUFx2 stages (-573 ps). The flow
now builds the scan enable tree by location before repair, with one BUFx4f for
each 8 um tile of SE pins (764) and one BUFx8 for each 48 um tile of those
(30), and repair only cleans up.

=====================================  ==========  ============  =========
scan pass                              WNS (ps)    TNS (ns)      cells
=====================================  ==========  ============  =========
constraints read before the swap       -668.2      -401.7        155,323
slew repair of ``scan_en``             -2555.8     -19,196.9     157,213
fanout limit of 24                     -573.0      -498.7        159,282
tree by location                       -403.1      -349.1        156,143
=====================================  ==========  ============  =========

::

   scan flops 19558
   core flops 19471, ring flops 87
   chain 15: moved u_ring.cmd_frame\[11\]$_DFFE_PP_ to the end, away from a synchronizer
   scan enable tree: 764 leaf and 30 trunk buffers
   Design area 41149 um^2 63% utilization.
   wns max -403.07
   tns max -349076.19
   worst slack min 12.77
   PASS 16 chains of 1298 1298 1298 1298 1298 1298 1298 1298 1298 1298 1298 1298 1298 1298 1299 87 flops, one clock each, ending clear of synchronizers

The early sign-off run on this database passed lock, placement (taps),
exceptions, constrained and sdc.

Worst paths
===========

The 3,110 failing endpoints are RTL paths. About 1,000 lie inside the lanes'
measurement, where the scaled CD, the tolerance compare and the edge
interpolation run 25 to 30 gates deep in one cycle. The worst is
``lane[3].u_lane.u_measure.product_sum[6]`` to ``...out_of_range`` (29 cells,
-403 ps), followed by ``edge_rising`` to ``middle_remainder`` (-356 ps) and
``fraction`` to ``product_sum`` (-330 ps). The lane's fill path from
``fill_orient`` to the profile buffer fails at 1,175 endpoints by up to
207 ps. Outside the lanes, ``u_ingest.wr_mask_next`` to
``u_bank_alloc.grant_bank_q`` (stage G) runs 30 gates and misses by 229 ps,
``grant_bank_q`` to a bank's ``addr_in`` (stage A) runs 18 gates and misses
by 228 ps, and ``res_ready`` to ``u_collect`` misses by 196 ps. Stage W meets
timing with 526 ps to spare.

The picture shows the crossbar flops west of the ring's centre and the
allocator in the north-west corner, next to the ingest. Only flops carry RTL
names, so neither unit can be fenced yet.

Not checked
===========

Hold was not repaired and the clocks are ideal, so the hold figure is only
the ideal-clock margin. Routing congestion was not estimated. The shift mode
was timed only by the early sign-off run.
