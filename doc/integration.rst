===================================
Ogbomosho-CDM integration notes
===================================

The chip is a flip-chip die that places eight copies of the block. Each copy
is a hard macro to the top level, which brings it one supply pair through
bumps directly above it, its two clocks and resets, the configuration ring
from the neighbouring slice and the scan chains. The block's own timing and
static drop are signed off with the copy alone, so the top level must give
every copy the conditions below.

What the top level provides
===========================

Port widths, edges and data budgets are in the interface document (section
Ports), and the way the budgets are constrained is in the floorplan and
clocking notes (section Constraints). The top level must meet them as
follows.

==========================  ===========================================================  =====================================
ports                       the top level provides                                       budget at the block pin
==========================  ===========================================================  =====================================
``VDD``, ``VSS``            0.7 V and ground through the bumps of the next section       see Static drop below
``clk``                     the 1.125 GHz core clock, balanced to every copy             jitter within the setup uncertainty
                                                                                         of 27 ps and the hold uncertainty
                                                                                         of 8 ps
``ring_clk``                the 100 MHz ring clock, at most a quarter of ``clk``         jitter within 300 ps (setup) and
                                                                                         8 ps (hold)
``rst_n``, ``ring_rst_n``   asynchronous active-low resets, free of glitches             none, the block bounds the path from
                                                                                         the pin to its synchronizer at one
                                                                                         core cycle
``pix_*``, ``site_*``,      streams with the valid and ready rules of the interface      40%, 55% and 50% of the core period
``res_*``, ``dbg_*``        document                                                     as in its port table
ring ports                  ``ring_dout`` of one copy to ``ring_din`` of the next, and   4 ns of the ring period
                            the same for the strobe
``scan_in``, ``scan_out``,  16 chains, chain 15 on ``ring_clk``, ``scan_en`` and         40% of the clock of the chain
``scan_en``, ``test_mode``  ``test_mode`` held low in mission mode
==========================  ===========================================================  =====================================

Every clock and data input is assumed driven by a BUFx2_ASAP7_75t_R or
stronger, and every output sees at most 5 fF, so a longer top-level wire
needs a buffer next to the pin. The ring inputs sit at the south-west end of
the south edge and the ring outputs at its south-east end, so copies placed
side by side chain with short wires.

Supply bumps
============

The block's supply pins are its M9 straps, 1.6 um wide and vertical, with one
VSS and one VDD strap 3.2 um apart (centre to centre) in every 21.6 um. At the
present outline there are 14 VSS and 13 VDD straps. The grid below them is
described in the floorplan and clocking notes, section Power grid.

Pitch
-----

We take an area array of micro-bumps at a pitch of 43.2 um, with VDD and VSS
in a checkerboard and a round pad of 20 um. A C4 array at 150 to 200 um
would leave one or two bumps of each net over a block of 0.07 mm2, and the
thin M8 and M9 straps alone would then drop tens of percent of the supply.
Micro-bumps are usually placed at 40 to 55 um. Within that range 43.2 um is
exactly twice the strap pitch, so every bump column falls midway between a
VSS strap and a VDD strap and each bump lies 1.6 um from the centre of its
own net's strap. A pitch of 40 or 50 um would drift across the straps, and
some bumps would then stand up to 10.8 um from the centre of their strap,
which would only just reach under a 20 um pad.

The checkerboard puts the nearest bump of the same net 61 um away on the
diagonal and gives each bump 2 x 43.2 x 43.2 = 3,732 um2 of the block to
feed.

Alignment
---------

The lower-left bump site of the block lies at (7.76, 12.69) um from the die's
lower-left corner and carries VDD. Across the straps it is the midpoint of
the first VSS and VDD pair, and along them the bump rows are centred on the
core. The top level therefore places each copy with its origin 7.76 um left
of and 12.69 um below a VDD bump, and the copies whole multiples of 43.2 um
apart. Both numbers follow the outline, so they are read again from the
database whenever it changes, and the generator below prints them.

A copy that is one pitch further (or an odd number of pitches in x plus y)
sees VDD and VSS swapped. Because every bump column sits midway between a VSS
and a VDD strap, the swapped copy's feed points lie where the other net's lie
in the checked copy, so its drop should be almost the same, and
``--first-net VSS`` (below) writes its points for a check of its own. A copy
may also be flipped about the x axis (MX), because the rows are centred, and
with an even number of rows that swaps the nets in the same way.
Other orientations need an origin of their own (``--origin``) and a check of
their own.

Bumps on one block
------------------

At the die of 300.672 x 241.38 um the grid has 7 columns and 6 rows, so 42
bumps land on a copy, 21 VDD and 21 VSS, and 336 on the eight copies. The
package, the bumps themselves and the top-level grid above M9 are outside
the block's check.

Static drop
===========

Feed points
-----------

Each bump feeds the M9 strap of its own net under it at one point, the point
of the strap's centre line nearest to the bump's centre. This is pessimistic,
because a real pad touches its strap along about 20 um. The feed points are
written by ``scripts/feed_points.py``, which reads the die, the core and the
M9 straps of ``VDD`` and ``VSS`` from a database (or a DEF), lays the bump
grid on the die as above and prints the ``[power]`` table of the sign-off
configuration with ``sources.VDD`` and ``sources.VSS``:

.. code-block:: sh

   python3 scripts/feed_points.py build/cdm/6_final.odb -o signoff/cdm_power.toml

It stops with an error, and writes nothing, when a bump has no strap of its
net within its pad, when a net gets no bump at the pitch, when a net has no
M9 strap, when a point is not on its strap, or when the layout cannot be read.
``--pitch``, ``--pad``, ``--origin`` and ``--first-net`` give another grid,
for example ``--first-net VSS`` for a swapped copy. ``tests/test_feed_points.py``
runs it on small grids, including broken ones that it must refuse.

The sign-off run takes the power of the block at the signed-off period from
its workload run, adds the SRAM powers of the specification's limits, and
solves the static drop of each net from these points. Each net must stay
within 3% of the supply. Without the table a net would be fed over all its
block pins, every strap along its whole length, which reads far lower than
bumps can deliver.

Estimate
--------

The estimate below is by hand, from the cell counts of the scan-stitched
placement and typical ASAP7 figures at 0.7 V. It is not a measurement.

===============  ========================================================  ==========
part             basis                                                     power
===============  ========================================================  ==========
clock            20,300 flops x 1.6 fJ a cycle (0.8 fJ at the flop's       37 mW
                 clock pin, as much again in the tree) x 1.125 GHz
logic            134,000 other cells x 15% toggles a cycle x 0.7 fJ a      16 mW
                 toggle x 1.125 GHz
leakage          mostly RVT cells at the typical corner                    under 1 mW
SRAMs            20 x 1.2 mW, 2 x 2.0 mW and 2 x 2.0 mW                    32 mW
total                                                                      about 86 mW
===============  ========================================================  ==========

We round this up to 100 mW, which is 1.5 W/mm2 over the die and 143 mA in
each net, or 6.8 mA a bump. One net's M8 and M9 straps (1.6 um every 21.6 um,
about 0.35 ohm a square) act as a sheet of about 4.7 ohm a square in each
direction, and the M5 to M7 straps in parallel bring it to about 3 ohm a
square. A bump that feeds a sheet of resistance R from a point of radius r,
with its neighbours a apart, drops about I x R x ln(a/r) / (2 pi) to the edge of
its share. With I = 6.8 mA, R = 3 ohm, a = 61 um and r = 1.6 um (the strap
width) that is about 12 mV, or 1.7% of 0.7 V. The cell rails and vias below
M5 add a few tenths of a percent, which leaves about 1% of margin.

Coarser pitches that keep the alignment do not fit. At 64.8 um each bump
feeds 2.25 times the current and the same sum gives about 4.2%, and at
86.4 um about 8%. The measured drop comes from the sign-off run.
