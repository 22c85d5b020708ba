=================================================
Run lanes6_rework: placement after the RTL rework
=================================================

This run repeats the whole flow from synthesis on the RTL that narrows the
reorder buffer, lightens the reference-edge division and reworks the bank
address (commit 1cf758a). The nine-stage measurement came later
and is not in this run. The floorplan, the settings and the
scan stage are those of the end of run ``lanes6_ring``.

::

   cells      133996
   LVT         20693   15.4%
   RVT         98521   73.5%
   SLVT        14782   11.0%
   Chip area for module '\cdm': 16940.239560
   [INFO IFP-0104] Effective utilization:                0.562
   [INFO GPL-1001] Global placement finished at iteration 436
   [INFO GPL-1014] Final placement area: 24391.59 (+3.87%)
   Design area 38509 um^2 59% utilization.
   wns max -380.86
   scan flops 18695
   scan enable tree: 777 leaf and 30 trunk buffers
   Design area 39980 um^2 61% utilization.
   wns max -399.20
   tns max -427815.94
   worst slack min 12.52
   PASS 16 chains of 1240 1241 1240 1241 1240 1241 1240 1241 1240 1241 1240 1241 1240 1241 1241 87 flops, one clock each, ending clear of synchronizers

The rework took 8,200 cells and 1,100 um2 out of synthesis. Stage A gained
100 ps, but the lanes did not: their worst path is now the edge
interpolation, and the profile fill fails at more endpoints than before.

==================================  ================  ================
figure                              ``lanes6_ring``   ``lanes6_rework``
==================================  ================  ================
synthesized cells                   142,207           133,996
WNS after placement (ps)            -326.5            -380.9
WNS after scan (ps)                 -403.1            -399.2
TNS after scan (ns)                 -349.1            -427.8
failing endpoints after scan        3,110             3,476
stage A, grant to ``addr_in`` (ps)  -228.5            -128.2
area after scan (um2)               41,149            39,980
==================================  ================  ================

Worst paths
===========

All failing paths are RTL paths of one cycle, with logic 17 to 31 cells deep.

===============================================================  ==========  =====  ========
path                                                             endpoints   cells  WNS (ps)
===============================================================  ==========  =====  ========
``u_measure.edge_rising`` to ``middle_remainder`` (lane)         96          22     -399.2
``u_measure.edge_rising`` to ``reference_remainder`` (lane)      96          27     -367.8
``u_cfg.trace_lane`` to ``dbg_bank`` (via the allocator)         4           26     -339.3
``u_measure.fraction`` to ``product_sum``, ``product_carry``     203         25     -335.5
``fill_orient`` to ``maximum``, ``minimum`` (lane)               192         24     -320.1
``u_ingest.wr_mask_next`` to ``dbg_grant``                       1           31     -295.5
``u_measure.level_carry`` to ``reference_offset`` (lane)         40          28     -272.6
``fill_orient`` to ``profile`` (lane)                            1,654       21     -248.8
``u_bank_alloc.priority_hot_q`` to ``grant_bank_q`` (stage G)    50          30     -220.5
``res_ready`` to ``u_collect``                                   76                 -211.6
``u_collect.copy_word`` to ``pf_word``                           55          17     -174.0
``u_stats.entry_bias`` to ``update_word``                        53          28     -157.6
``u_bank_alloc.granted_q`` to a bank's ``addr_in`` (stage A)     27          17     -128.2
===============================================================  ==========  =====  ========

The debug paths carry the traced lane's grant straight from the allocator's
diagonal search into the port register, so they are as deep as stage G plus
the lane select.

Congestion
==========

A global route of the scan database (M2 to M7, the platform's 0.25 layer
adjustment) found no overflow, so the channels and strips leave routing
room. With its parasitics the worst slack moves from -399 to -449 ps.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1240699        533416           42.99%             0 /  0 /  0
   M3             1657507        719953           43.44%             0 /  0 /  0
   M4             1271847        336102           26.43%             0 /  0 /  0
   M5             1448516        231408           15.98%             0 /  0 /  0
   M6             1102662        214204           19.43%             0 /  0 /  0
   M7             1179302         13639            1.16%             0 /  0 /  0
   Total          7900533       2048722           25.93%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1456817 um
   wns max -448.71

The early sign-off run on this scan database passed lock, placement (taps),
exceptions, constrained and sdc.

Notes
=====

The global placement part of this run was cut short by an edit to the flow
scripts while it ran. OpenROAD reads a command file as it goes, so the edit
shifted the rest of the file and the session stopped on a stray brace after
it had written ``4_1_global.odb``. The detailed part was then run again from
that checkpoint, and the figures above come from that rerun.

The allocator's flops were again placed in the north-west corner and the
crossbar's west of the centre. Hold was not repaired and the clocks are
ideal. The global route was a one-off estimate and is not a flow stage yet.
