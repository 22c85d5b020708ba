==========================
Site rate of the lane flow
==========================

We modelled the path of every site from the dispatcher to retirement, cycle by
cycle, to see whether the diagonal allocation and the lane timing of the
specification keep ``LANES`` lanes near ``LANES``/16 sites per cycle while the
pixel stream writes the banks at full rate.

Model
=====

``model/alloc_model.py`` contains:

* the ingest, taking one beat per cycle whenever its pixel half is free and
  masking the two banks of each beat for the allocator one cycle ahead,
* the site loader at one descriptor per cycle, with two pixel halves and two
  site halves, so both streams run one tile ahead of the measurement,
* the dispatcher, handing at most one descriptor per cycle to a lane with an
  empty next-descriptor register, in round-robin order, with at most 32
  unretired tags,
* the allocator with the rotating priority counter and the 16 wrapped
  diagonals, which takes a lane's next site in the cycle of its last grant,
* lanes with a next-descriptor register and two profile buffers, each buffer
  busy from its first grant through 6 cycles of latency, the measurement and
  one release cycle, and claimed again in the cycle after,
* the collector, retiring one result per cycle in tag order, stalled 8 cycles
  by each profile copy-out, with a statistics unit that takes a measured
  result in every other cycle.

The input is the workload case sent twice, which gives 12 tiles of 512 sites
with 24 out-of-tolerance and 24 ``no_edge`` sites. The rate is counted from
the last retirement of tile 0 to the last retirement of tile 10, which leaves
out the fill before the first tile and the tail after the last beat. With the
ingest idle, each tile is in the banks as soon as its half is free and no bank
is ever masked.

Run
===

The table comes from ``python3 model/alloc_model.py``, which takes about 4 s.
The row for a measurement of 9 cycles comes from
``python3 model/alloc_model.py --lanes 8 --measure 9``.

Rates in percent of ``LANES``/16 sites per cycle:

=====  ===========  ===========  ===========
LANES  measurement  full ingest  ingest idle
=====  ===========  ===========  ===========
8      8            95.4         98.9
8      9            92.9         96.7
8      16           78.6         79.8
7      8            96.8         99.8
7      16           78.8         79.8
6      8            97.9         99.7
6      16           79.2         79.8
=====  ===========  ===========  ===========

At 8 lanes and an 8-cycle measurement the block sustains 0.477 sites per
cycle (95.4%, about 537 Msites/s), above the 90% that the lane timing was
expected to reach. Without image writes the lanes never meet at a bank,
because lane ``i`` is offered bank ``(i + p) mod 16`` first and the counter
moves on with every lane at one word per cycle. The small loss with the ingest
idle at 8 lanes comes from the profile copy-outs. The statistics unit takes
exactly 0.5 results per cycle, so a stalled retirement is never made up. At 7
lanes the same copy-outs cost almost nothing. The bank writes of the ingest
cost between 1.8 and 3.5 points, the most at 8 lanes.

The lane timing has no spare cycle. A buffer turns over in 32 cycles for two
sites only when it is claimed, and its fetch request taken, in the cycle of the
other buffer's last grant. One more cycle of measurement costs about 2.5%, and
16 cycles cap every setting near 80% (40 cycles for two sites), whatever the
conflicts. The diagonal policy is therefore adequate as specified, and the
8-cycle limit on the measurement is the figure that the lane design must meet.

Not covered
===========

The site positions play no part, because every site needs each bank once. The
result port is always ready, no map clear, readback or ring traffic runs, and
the statistics unit reads in even cycles only. The dispatcher's lane order is
our assumption. The model has not been compared with the RTL, so the rate that
the testbench measures on the RTL remains the check.
