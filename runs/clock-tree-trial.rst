===========================
Clock tree trial on cdm
===========================

We built the clock tree on a copy of the scan-stitched placement
(``5_scan.odb`` of this trial, 157,213 standard cells and 24 SRAMs) to see
the tree, the hold repair and the cell growth before routing. The RTL is
still changing and the placement missed the slow corner by about 400 ps, so
the timing figures are for judging the stages, not the design.

Run
===

``openroad -exit -no_splash -threads 6 flow/cts.tcl`` took 42 minutes, and
a rerun of the final script gave the same figures in 40. A first run with
uncapped setup repair was stopped after 20 minutes, still in its first pass,
and setup repair has been capped since (1,000 iterations).

The tree builder found 9 clock nets:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 6 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 8385 sinks.
   [INFO CTS-0010]  Clock net "lane\[5\].u_gate.gclk" has 1848 sinks.
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0100]  Leaf buffers 506
   [INFO CTS-0102]  Path depth 8 - 8
   [INFO CTS-0036]  inserted 5 delay buffers
   Total number of Buffers Inserted: 1566.
   Total number of Sinks: 19568.

With the SRAM clock pins cut, the six lane clock gates were the only
"macro" sinks, so they got the short macro tree and are clocked about
290 ps before the registers. The 24 SRAMs were hung on leaf nets whose
drivers lay 3 to 32 um from their clock pins.

Results
=======

Latency is the mean of the early and late arrival at each register clock
pin, from the clock tree database with placement parasitics. The script's
own report gives the early and late extremes instead (``clk`` rise, 351 to
503 ps at SS and 218 to 330 ps at FF).

========================================  ==============  ==============
figure                                    SS              FF
========================================  ==============  ==============
``clk`` register latency                  380 to 468 ps   234 to 306 ps
``clk`` register skew                     87 ps           72 ps
lane branch means (six lanes)             400 to 417 ps   248 to 262 ps
free registers, mean                      415 ps          262 ps
SRAM clock pins, mean                     430 ps          274 ps
``ring_clk`` register latency             216 to 262 ps   125 to 172 ps
========================================  ==============  ==============

========================================  ==============  ==============
figure                                    before repair   after repair
========================================  ==============  ==============
setup WNS at SS                           -472.5 ps       -250.8 ps
setup TNS at SS                           -461.7 ns       -208.2 ns
hold worst, either corner                 -100.2 ps       -29.1 ps (FF)
hold worst at SS                          not taken       +6.5 ps
hold TNS                                  -50.8 ns        -0.56 ns
standard cells                            157,213         172,287
SLVT share                                3.5%            6.4%
utilization                               not taken       65%
========================================  ==============  ==============

.. code-block:: text

   final |      31 |    6504 |      307 |     27 |    85 |    +0.1% | -250.623 | ...
   [INFO RSZ-0051] Resized 6504 instances: 712 up, 0 up match, 0 down, 5792 VT
   final |       0 |   13194 |            0 |    +2.3% | -29.648 | -561.270 | lane[2].u_lane.fetch_origin_hold[5]$_DFFE_PP_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The 13,194 hold buffers are most of the growth. We traced the nets that they
drive to the pins at the end of each chain: 6,004 are scan inputs (SI),
603 SRAM inputs, 352 flop D pins and about 1,700 inputs of other gates. The remaining FF misses are scan hops from a register of
one lane branch to one of another, for example ``lane[5]`` (228 ps) to
``lane[2]`` (323 ps) at FF.

Findings
========

The lane clock gates' enables miss setup at SS by up to 155 ps. The worst
path starts at ``u_core_reset.stage[1]``, crosses the die through a repair
buffer and five placement buffers (about 380 ps) and ends at ``lane[4].u_gate.u_icg/ENA``.
The gate is clocked 290 ps ahead of the registers that form its enable, so
this path has only about 500 ps. A registered copy of the core reset term
near each lane gate would remove the long wire from the cycle.

Setup repair touched the tree. Five buffers on the root wire (inserted by
the tree builder's long-wire repair) ended in SLVT.

Not checked
===========

* Clock-pin slew at the typical corner and the port-register skew rule are
  sign-off checks on the final layout and were not run.
* 25 slew violations (up to 36 ps over the 320 ps limit) remain, because no
  ``repair_design`` runs after hold repair.
* The shift mode was not timed.
