==========================
Sizing run: setting LANES
==========================

The first synthesis of the whole block at ``LANES`` = 8, in the project's
own script, gave 182,263 cells with some units still missing. We then
synthesized each unit alone, with Yosys's clock-gate pass, ASAP7 LVT at the
slow corner and ``abc -D 800``, to see where the cells go.

==================  ======  ======
unit                cells   flops
==================  ======  ======
cdm_lane            12,375  1,848
cdm_lane_measure     7,066    426
cdm_collect         14,738  2,340
cdm_xbar             8,819  1,848
cdm_bank_alloc       4,228    548
cdm_stats            3,157    609
cdm_profile          2,612    818
cdm_ingest           1,902    731
cdm_dispatch         1,349    382
cdm_site_load          951    300
cdm_bank               393     66
cdm_cfg, cdm_ring      750    184
==================  ======  ======

The measurement pipeline is counted inside ``cdm_lane``. With 16 banks this
adds up to about 144,000 cells at 8 lanes and 119,000 at 6. The project's
synthesis (``make synth``, mixed threshold voltages, no clock-gate pass)
gave 142,207 cells at 6 lanes.

No setting from 6 to 8 comes near the 50,000 of the plan, so ``LANES`` is
6, the nearest. The estimate missed the flops: a lane holds two 512-bit
profile buffers, its input and next-descriptor registers and a measurement
pipeline, about 1,850 flops, and the crossbar and reorder buffer hold
another 4,200.

Follow-up
=========

The reorder buffer was narrowed to CD, bias and flags, with the descriptor
fields kept in a site table written at hand-over. The project's synthesis
then gave 133,996 cells (was 142,291 on the same script). Sharing one
measurement unit between lanes was looked at and dropped, because lanes
often finish a site in the same cycle and the measurement has no spare
cycle. A sequenced measurement unit that reuses its divider and multiplier
saved 2,000 cells a lane but missed the slow corner by 379 ps, so it was
not taken.

Not checked: the counts are from synthesis only, before placement buffering
and scan.
