===================================
Ogbomosho-CDM integration notes
===================================

The chip is a flip-chip die that places eight copies of the block. Each copy
is a hard macro to the top level, which brings it one supply pair through
bumps directly above it, its two clocks and resets, the configuration ring
from the neighbouring slice and the scan chains. The block's own timing and
static drop are signed off with the copy alone, so the top level must give
every copy the conditions below.

The top level places the block from its hand-off views alone, which
``make views`` writes into the build folder's ``views/`` from the final
database. Unless a figure says otherwise, the figures in these notes come
from the final database of release 1.0.1's clean build (die 300.672 x
241.38 um, the same as the closure run's).

===================  ============================================================
file                 content
===================  ============================================================
``cdm.gds``          the finish stage's GDS (the fakerams stay empty cells)
``cdm.v``            the final netlist, without fill and taps
``cdm.lef``          the abstract, see Abstract below
``cdm_SS.lib``,      timing models of the functional mode, one a corner
``cdm_TT.lib``,
``cdm_FF.lib``
``cdm_SS.spef``,     parasitics of the final database, from the sign-off run's
``cdm_TT.spef``,     extraction when it is newer than the database, otherwise
``cdm_FF.spef``      from ``extract_parasitics`` with the platform's
                     ``rcx_patterns.rules``
``cdm_func.sdc``,    the constraints of each mode at the block's pins
``cdm_shift.sdc``
``cdm_pins.csv``     the pin table of section Pins
``pin_timing.rst``   the comparison of section Timing model
===================  ============================================================

On the database of run ``frozen`` the two ways of extraction gave the same file apart
from its date line. The LEF and the three Liberty files are also committed
under ``views/``, and the sign-off run compares them with the ones just
built (check ``rebuilt``). ``make signoff`` builds the views first. The
committed copies must be renewed whenever the database changes.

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

Every data input is assumed driven by a BUFx2_ASAP7_75t_R or stronger, and
every output sees at most 5 fF, so a longer top-level wire needs a buffer
next to the pin. The clock pins are driven by the top level's clock tree.
The block's sign-off constraints put a BUFx2 on them as well, but the views
are written without it, because write_timing_model would add that cell's
delay to every arc. The ring inputs sit at the south-west end of the south
edge (``ring_din`` at x = 10.044 um) and the ring outputs at its south-east
end (``ring_dout`` at x = 290.652 um), so copies placed side by side chain
with short wires.

Supply bumps
============

The block's supply pins are its M9 straps, 1.8 um wide and vertical, with one
VSS and one VDD strap 5.4 um apart (centre to centre) in every 10.8 um. At the
present outline there are 28 VSS and 27 VDD straps, the first pair centred at
x = 5.06 um (VSS) and 10.46 um (VDD), each running from y = 2.151 to
239.229 um. The grid below them is
described in the floorplan and clocking notes, section Power grid.

Pitch
-----

We take an area array of micro-bumps at a pitch of 43.2 um, with VDD and VSS
in a checkerboard and a round pad of 20 um. A C4 array at 150 to 200 um
would leave one or two bumps of each net over a block of 0.07 mm2, and the
thin M8 and M9 straps alone would then drop tens of percent of the supply.
Micro-bumps are usually placed at 40 to 55 um. Within that range 43.2 um is
exactly four strap pitches, so every bump sees the same straps: a bump
column falls midway between a VSS strap and a VDD strap, 2.7 um from each,
and the pad reaches a second strap of each net 8.1 um from its centre. A
pitch of 40 or 50 um would drift across the straps, and some pads would
then cover only one strap of their net.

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
``--first-net VSS`` (below) writes its points for a check of its own. The
placement below avoids this, and every copy sees the bumps of the checked
copy.

Copies are placed R0 only. Flipped about the x axis (MX), a copy would see
the bump nets swapped, and its west and east pins would fall 12 nm off the
M4 tracks, because the die height of 241.38 um is not a whole number of M4
pitches (0.048 um). Flipped about the y axis (MY), its south and north pins
would fall off the M5 tracks and its bumps off the checked sites. The LEF has
no SYMMETRY statement, so placers keep R0.

Bumps on one block
------------------

At the die of 300.672 x 241.38 um the grid has 7 columns and 6 rows, so 42
bumps land on a copy, 21 VDD and 21 VSS, and 336 on the eight copies. The
package, the bumps themselves and the top-level grid above M9 are outside
the block's check.

Placing eight copies
====================

The eight copies stand in four columns and two rows, all R0, with copy 0 at
the south-west and the copies numbered along each row from the west, row by
row. The lower-left corner of copy 0 lies 7.76 um left of and 12.69 um below
a VDD bump, as in Alignment above.

==========  ===========================  ==============================
direction   pitch                        space between copies
==========  ===========================  ==============================
x           345.6 um (8 bump pitches)    44.928 um
y           259.2 um (6 bump pitches)    17.82 um
==========  ===========================  ==============================

Both pitches are even multiples of the bump pitch, so every copy sees the
same 42 bump sites with the same nets as the checked copy. The smallest
multiple that clears the die in x, 7 pitches (302.4 um), would swap VDD and
VSS at every other column and leave 1.728 um between copies, too little to
reach the 131 ``pix_*`` pins on the west edge and the 66 ``res_*`` pins on
the east edge of the next copy. In y, 6 pitches are the smallest multiple
that clears the die.

The space between columns is the top level's channel for the pixel and
result buses, with one bump column of the chip grid over it to feed the top
level's own cells there. The space between rows carries the south-edge pins
of the upper row (52 on M5: ring, clocks, resets, scan and debug) and the
north-edge pins of the lower row (the 67 ``site_*`` pins on M5). It has no
bump row over it.

Ring daisy chain
----------------

The ring runs through the copies in their numbering. Within a row each hop
goes from ``ring_dout`` at the south-east end of one copy to ``ring_din`` at
the south-west end of the next, about 83 um along the channel below the row.
The hop from copy 3 to copy 4 climbs the east margin and runs back along the
channel between the rows, about 1,634 um. The strobe follows the data on
the same route. Every hop starts with a repeater (BUFx4f_ASAP7_75t_R) next to
``ring_dout``, so that the pin sees no more than the 5 fF of the block's
budget, and has a repeater every 200 um. The host drives ``ring_din`` and
``ring_stb_in`` of copy 0 and reads ``ring_dout`` and ``ring_stb_out`` of
copy 7, whose frame it therefore sends first.

Scan chains
-----------

Every copy keeps its 16 chains. The top level may link them from copy to
copy (``scan_out[i]`` of one copy to ``scan_in[i]`` of the next, chains 0 to
14 on ``clk`` and chain 15 on ``ring_clk``) along the same channels as the
ring, or take them to its own scan ports. ``scan_en`` and ``test_mode`` are
shared by all copies and are held low in mission mode.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` reach every copy from the top level's trees, which
balance them at the block pins. Each copy adds its own insertion delay,
which the models give as the clock-tree arcs of the clock pins. Skew between
copies matters where a path runs between copies: the ring hops on
``ring_clk``, and linked scan chains in mode ``shift``. ``rst_n`` and
``ring_rst_n`` may fan out to all copies unsynchronized, since each copy
synchronizes them itself.

Budgets of the top-level wires
------------------------------

=====================  ==================================================================
wire                   budget
=====================  ==================================================================
ring hop               setup and hold met with the models at every corner, with
                       the repeaters above (see the copy check below)
``clk``, ``ring_clk``  skew between neighbouring copies within the hold slack of the
                       paths between them
data ports             the port budgets of What the top level provides, from the
                       block's mean clock arrival, as written in ``cdm_func.sdc``
                       and ``cdm_shift.sdc``
resets                 free of glitches, no timing between copies
=====================  ==================================================================

Copy check
----------

``scripts/check_copies.tcl`` reads the LEF and the three Liberty models into
OpenROAD, places the eight copies on a chip outline with the bump grid as
above, and connects the ring with its repeaters. It checks that the die is
on the placement grid, that the copies stay apart and inside the chip, that
every copy sees the checked copy's 42 bump sites with their nets, that every
bump's pad covers a strap of its own net, that every signal pin of every
copy lies on a track of its layer, and that each ring hop meets setup and
hold at SS, TT and FF, with the platform's wire estimate and an ideal
``ring_clk`` at the copies. The plan can be changed with a file named by
``CHECK_PLAN``. ``tests/test_check_copies.sh`` runs the plan above and four
broken plans from ``tests/cases/copies``, which it must reject: a pitch that is
no multiple of the bump pitch, an odd pitch, an upper row flipped MX and rows
that overlap.

.. code-block:: sh

   make check-copies test-check-copies

On the views of release 1.0.1 every check passed. The worst hops were
these (slack in ps, from the check's log in release 1.0.1's recording run,
release record "Release 1.0.1"):

=============  ===========  =============  ============  ============
hop            length (um)  setup at SS    hold at SS    hold at FF
=============  ===========  =============  ============  ============
within a row   83           8,965.6        360.6         209.5
copy 3 to 4    1,634        7,351.5        1,906.2       1,277.5
=============  ===========  =============  ============  ============

The clock ports of the copies are ideal and balanced in this check, so the
hold slack of a hop within a row (210 ps at FF) is the skew of ``ring_clk``
that the top level may leave between neighbouring copies, late at the
receiving copy. Setup leaves most of the 10 ns period to the wire.

Abstract
========

``cdm.lef`` comes from ``write_abstract_lef -bloat_occupied_layers`` on the
final database. It is a CLASS BLOCK macro of 300.672 x 241.38 um, a whole
number of sites (5,568 x 894 at 0.054 x 0.27 um), with its origin at the
lower-left corner of the die.

=============  ==============================================================
layer          content of the abstract
=============  ==============================================================
M1 to M8       one obstruction over the whole die
M9             the 28 supply straps as pins ``VDD`` and ``VSS``, and
               obstructions over the rest of the die
M4             the west and east signal pins, 0.084 x 0.024 um on the die
               edge, on the M4 tracks (0.012 um plus a multiple of 0.048 um)
M5             the south and north signal pins, 0.024 x 0.084 um, on the M5
               tracks (the same grid in x)
=============  ==============================================================

The top level routes nothing over the block on M1 to M9. Above the block it
uses only V9 and the Pad layer, for the bump pads and their vias onto the M9
straps of their own net. Top-level cells keep a halo of 2.16 um around each
copy, the block's own margin between die and core, so that the pins on M4
and M5 can be reached from outside.

Timing model
============

The models are written by ``write_timing_model``, in one OpenROAD session a
corner, from the final database with its parasitics and the functional
constraints, with clocks propagated and no driving cell on the clock pins.
``write_timing_model`` leaves out every ``set_timing_derate`` of the session,
so the same session carries the block's derates (5% on cells and nets, 10% on
the SRAMs) into the model's arcs. It times every data pin twice, with the
derates and without them, and the model written from the nominal timing
matches the latter. The arcs are then corrected as follows.

- A setup or hold constraint moves by what the derates add to the timing of
  its pin and edge.
- Each clock-to-output arc is split into a late and an early arc, whose
  tables are moved so that they give the derated latest and earliest arrival
  at the load of the constraints (the pin's own capacitance and 5 fF). The
  early arc carries ``sdf_cond : "early"``, because OpenSTA keeps only the
  first of two arcs of one kind between the same pins.
- The clock-tree arcs of ``clk`` and ``ring_clk`` take the derated least and
  greatest latency at the registers.

The data inputs are modelled without the BUFx2 of the constraints, with the
slews that it gives at each pin, because the top level times its own driver
into the model's pins. With the BUFx2 in the arcs its delay would count
twice, and the inputs would look up to 8 ps earlier for hold at SS. The
session stops with an error when an arc has no timed path in the database,
when it is of a kind that the correction does not know, or when the derates
moved nothing.

Because the models carry the derates, the top level must not derate the
model cell again. ``cdm_func.sdc`` and ``cdm_shift.sdc`` set a derate of 1.0
on the cell delays of ``cdm``, and a top-level analysis with derates of its
own must do the same. The delay tables keep the slope against load of the
nominal model, which is exact at 5 fF and pessimistic below it. Above 5 fF
both arcs would be optimistic by 5% of the added delay, which is one more
reason to buffer a longer wire next to the pin.

The table compares the pin timing that each model gives with the block's
own timing of the database at the same corner, per interface and in ps after
the clock edge at the block's clock pin, with the BUFx2 drive and 5 fF loads
of the constraints. For an input, late and early are the latest time at
which the pin may switch for setup and the earliest for hold, and for an
output they are the latest and earliest time at which it switches. The model
side times the model alone in a wrapper with ``cdm_func.sdc``.

``make views`` writes the table as ``pin_timing.rst``. It fails, and writes
no table, when a figure of the model differs from the database by more than
5 ps or is optimistic by more than 2 ps. An input is optimistic when the
model lets it arrive later for setup or earlier for hold, and an output when
the model has it switch earlier at its latest or later at its earliest.
``tests/test_views_model.sh`` shows the check refusing five doctored figures.
The table below is copied from the ``pin_timing.rst`` that ``make views``
wrote on the final database of release 1.0.1's clean build (release record
"Release 1.0.1", section Views).

============  =========  ======  ==========================  ==========================
interface     kind       corner  database (late, early)      model (late, early)
============  =========  ======  ==========================  ==========================
pix_in        input      SS      982.7, 295.5                982.3, 295.0
pix_in        input      TT      988.4, 245.4                988.0, 245.0
pix_in        input      FF      984.9, 219.4                984.6, 219.1
site_in       input      SS      936.3, 259.3                935.9, 258.5
site_in       input      TT      957.7, 222.9                957.3, 222.3
site_in       input      FF      966.2, 206.1                965.9, 205.8
res_ready     input      SS      918.2, 300.2                918.2, 299.7
res_ready     input      TT      926.6, 242.0                926.6, 241.6
res_ready     input      FF      927.1, 211.4                927.0, 211.2
ring_in       input      SS      9521.5, 13.3                9521.5, 12.9
ring_in       input      TT      9585.9, 20.0                9585.9, 19.7
ring_in       input      FF      9611.4, 28.1                9611.4, 27.8
scan_in       input      SS      965.9, 330.3                965.8, 329.9
scan_in       input      TT      966.3, 250.4                966.1, 250.1
scan_in       input      FF      949.2, 211.2                949.2, 211.0
scan_in15     input      SS      9686.2, 72.1                9686.2, 71.6
scan_in15     input      TT      9702.9, 66.8                9702.8, 66.5
scan_in15     input      FF      9711.9, 68.1                9711.9, 67.9
pix_ready     output     SS      588.7, 498.6                588.7, 498.6
pix_ready     output     TT      439.1, 377.6                439.1, 377.6
pix_ready     output     FF      355.0, 309.1                355.0, 309.1
site_ready    output     SS      566.5, 483.5                566.5, 483.5
site_ready    output     TT      431.5, 370.9                431.5, 370.9
site_ready    output     FF      355.9, 307.4                355.9, 307.4
res_out       output     SS      571.7, 453.1                571.7, 453.1
res_out       output     TT      432.0, 342.6                432.0, 342.6
res_out       output     FF      354.0, 279.7                354.0, 279.7
dbg_out       output     SS      595.3, 461.8                595.3, 461.8
dbg_out       output     TT      443.9, 350.2                443.9, 350.2
dbg_out       output     FF      359.4, 286.7                359.4, 286.7
ring_out      output     SS      507.0, 324.8                507.0, 324.8
ring_out      output     TT      379.3, 251.9                379.3, 251.9
ring_out      output     FF      305.8, 207.3                305.8, 207.3
scan_out      output     SS      759.3, 484.2                759.3, 484.2
scan_out      output     TT      576.5, 361.7                576.5, 361.7
scan_out      output     FF      477.6, 292.4                477.6, 292.4
scan_out15    output     SS      387.3, 338.6                387.3, 338.6
scan_out15    output     TT      292.8, 256.7                292.8, 256.7
scan_out15    output     FF      239.0, 208.4                239.0, 208.4
============  =========  ======  ==========================  ==========================

The models of that database agree with its own timing within 0.8 ps at
every corner and interface, and the outputs exactly. The inputs come out up
to 0.8 ps early for hold (``site_in`` at SS), because in the wrapper the
BUFx2 drives the model's pin capacitance and in the database the extracted
net. The models of the closure run's final database, written before they
carried the derates, differed from its timing by up to 37 ps.

Clocks must be propagated when the models are used. Each model carries the
insertion delay of its clocks as clock-tree arcs on ``clk`` and
``ring_clk``, which OpenSTA adds only on a propagated clock. With an ideal
clock it leaves the delay out of every clock-to-output arc (``pix_ready``
then reads 115 ps at SS in place of 589 ps).

``cdm_func.sdc`` and ``cdm_shift.sdc`` set the clocks propagated. They send
every port budget from a virtual clock (``clk_registers``,
``ring_clk_registers``) whose latency is the block's mean clock arrival at
its registers, from 250.1 ps (FF) to 395.4 ps (SS) on ``clk`` and from
109.2 ps to 151.8 ps on ``ring_clk`` in release 1.0.1's views. The budgets
thus count from the same point as in the block's own constraints.

Static drop
===========

Feed points
-----------

A pad touches every M9 strap of its own net that runs under it, along the
part of the strap that it covers. The feed points model exactly that: points
on the strap's centre line, one strap width apart, each standing for a
square of the strap's width that lies wholly inside the round pad. A pad
centred 2.7 um from a strap covers 16.2 um of it (9 points), and one 8.1 um
away covers 7.2 um (4 points). Nothing of the strap outside the pad is fed,
and the resistance of the bump and the pad themselves is outside the
block's analysis. The feed points are written by ``scripts/feed_points.py``,
which reads the die, the core and the M9 straps of ``VDD`` and ``VSS`` from
a database (or a DEF), lays the bump grid on the die as above and prints the
``[power]`` table of the sign-off configuration with ``sources.VDD`` and
``sources.VSS``:

.. code-block:: sh

   python3 scripts/feed_points.py build/cdm/6_final.odb -o signoff/cdm_power.toml

It stops with an error, and writes nothing, when a bump has no strap of its
net under its pad, when a net gets no bump at the pitch, when a net has no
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

Power
-----

The sign-off run measures the block's power on the ``workload`` run of the
testbench at 888.9 ps, at the typical corner with extracted parasitics, and
adds the SRAM powers that the specification assumes for the drop (1.2 mW
for each 256 x 64 SRAM and 2.0 mW for each 256 x 128 or 64 x 256 one).
Run ``frozen`` measured 134.9 mW, split as follows (the sign-off's groups,
and the cell power table of its power check):

=====================  ========  ===================================================
part                   power     note
=====================  ========  ===================================================
SRAMs, Liberty         75.8 mW   3.03 mW of clock-pin energy each, every cycle
SRAMs, specification   32.0 mW   the assumed SRAM powers, added on top
sequential             14.2 mW   21,300 flops
clock tree             10.9 mW   clock buffers and the lane clock gates
combinational           2.0 mW   logic and repair buffers, hold buffers 0.1 mW
total                  134.9 mW  leakage 3.3 mW of it
=====================  ========  ===================================================

The hand estimate that stood here gave 86 mW. It took the SRAMs at the
specification's 32 mW and the flops and logic at 53 mW. The kit's SRAM views
are stubs that charge 1.345 pJ on each clock edge whether or not the SRAM is
enabled, and the workload enables a bank SRAM in about 5% of the cycles.
So 76 mW of the total rest on that flat clock energy, while the flops and
logic take 27 mW, half the estimate. Hold buffers cost 0.1 mW, so fewer
of them change neither power nor drop. Gating each SRAM's clock with its
enable would remove most of the 76 mW in a real memory, but the RTL is
frozen and that change is not made. The closure run and release 1.0.1
measured 135.0 mW, the figure of section Figures of one copy.

Figures of one copy
-------------------

The figures below come from the recording sign-off run of release 1.0.1
(release record "Release 1.0.1", section Sign-off):
the power check on the ``workload`` run at TT and the static drop at the
bump feed points of section Supply bumps.

==================  ====================================================
figure              one copy
==================  ====================================================
power               135.0 mW (1.08 W for eight copies)
static drop VDD     1.49% of the supply
static drop VSS     1.41% of the supply
==================  ====================================================

The drops of the levels add. If the chip holds the whole path from the
board to the cells to the block's 3%, the block's own 1.49% leaves 1.51% of
the supply to the bumps, the package and the board on VDD, and 1.59% on
VSS.

The frozen database missed the drop limit (9.50% on VDD and 8.86% on VSS at
134.9 mW, in its run record), so no figure of that run is given here.

Pins
====

Every signal pin of the block, along each edge from south to north (west and
east) or from west to east (south and north), with the centre of its shape.
``scripts/pin_table.tcl`` writes the table from a database, into these notes
with ``make pin-table`` and as ``cdm_pins.csv`` with ``make views``. The
supply pins are the M9 straps of section Supply bumps.

.. pin table: generated by scripts/pin_table.tcl, do not edit

The table is read from a die of 300.672 x 241.380 um.

=====  ===  ==================  =========  =====  =======  =======
edge   #    pin                 direction  layer  x (um)   y (um)
=====  ===  ==================  =========  =====  =======  =======
west   1    pix_data[0]         input      M4     0.042    112.956
west   2    pix_data[45]        input      M4     0.042    113.052
west   3    pix_data[57]        input      M4     0.042    113.148
west   4    pix_data[21]        input      M4     0.042    113.244
west   5    pix_data[108]       input      M4     0.042    113.340
west   6    pix_data[87]        input      M4     0.042    113.436
west   7    pix_data[82]        input      M4     0.042    113.532
west   8    pix_data[54]        input      M4     0.042    113.628
west   9    pix_data[3]         input      M4     0.042    113.724
west   10   pix_data[14]        input      M4     0.042    113.820
west   11   pix_data[120]       input      M4     0.042    113.916
west   12   pix_data[101]       input      M4     0.042    114.012
west   13   pix_data[98]        input      M4     0.042    114.108
west   14   pix_data[89]        input      M4     0.042    114.204
west   15   pix_data[73]        input      M4     0.042    114.300
west   16   pix_data[68]        input      M4     0.042    114.396
west   17   pix_data[63]        input      M4     0.042    114.492
west   18   pix_data[43]        input      M4     0.042    114.588
west   19   pix_data[52]        input      M4     0.042    114.684
west   20   pix_data[44]        input      M4     0.042    114.780
west   21   pix_data[39]        input      M4     0.042    114.876
west   22   pix_data[33]        input      M4     0.042    114.972
west   23   pix_data[29]        input      M4     0.042    115.068
west   24   pix_data[117]       input      M4     0.042    115.164
west   25   pix_data[18]        input      M4     0.042    115.260
west   26   pix_data[127]       input      M4     0.042    115.356
west   27   pix_data[11]        input      M4     0.042    115.452
west   28   pix_data[114]       input      M4     0.042    115.548
west   29   pix_data[109]       input      M4     0.042    115.644
west   30   pix_data[103]       input      M4     0.042    115.740
west   31   pix_ready           output     M4     0.042    115.836
west   32   pix_data[7]         input      M4     0.042    115.932
west   33   pix_data[85]        input      M4     0.042    116.028
west   34   pix_data[75]        input      M4     0.042    116.124
west   35   pix_data[48]        input      M4     0.042    116.220
west   36   pix_data[56]        input      M4     0.042    116.316
west   37   pix_data[46]        input      M4     0.042    116.412
west   38   pix_data[37]        input      M4     0.042    116.508
west   39   pix_data[30]        input      M4     0.042    116.604
west   40   pix_data[26]        input      M4     0.042    116.700
west   41   pix_data[119]       input      M4     0.042    116.796
west   42   pix_data[17]        input      M4     0.042    116.892
west   43   pix_data[12]        input      M4     0.042    116.988
west   44   pix_data[123]       input      M4     0.042    117.084
west   45   pix_data[115]       input      M4     0.042    117.180
west   46   pix_data[97]        input      M4     0.042    117.276
west   47   pix_data[10]        input      M4     0.042    117.372
west   48   pix_data[105]       input      M4     0.042    117.468
west   49   pix_data[100]       input      M4     0.042    117.564
west   50   pix_data[9]         input      M4     0.042    117.660
west   51   pix_data[96]        input      M4     0.042    117.756
west   52   pix_data[92]        input      M4     0.042    117.852
west   53   pix_data[47]        input      M4     0.042    117.948
west   54   pix_data[64]        input      M4     0.042    118.044
west   55   pix_data[81]        input      M4     0.042    118.140
west   56   pix_data[78]        input      M4     0.042    118.236
west   57   pix_data[74]        input      M4     0.042    118.332
west   58   pix_data[70]        input      M4     0.042    118.428
west   59   pix_data[67]        input      M4     0.042    118.524
west   60   pix_data[13]        input      M4     0.042    118.620
west   61   pix_data[5]         input      M4     0.042    118.716
west   62   pix_data[2]         input      M4     0.042    118.812
west   63   pix_data[113]       input      M4     0.042    118.908
west   64   pix_data[49]        input      M4     0.042    119.004
west   65   pix_data[83]        input      M4     0.042    119.100
west   66   pix_data[41]        input      M4     0.042    119.196
west   67   pix_data[38]        input      M4     0.042    119.292
west   68   pix_data[34]        input      M4     0.042    119.388
west   69   pix_data[112]       input      M4     0.042    119.484
west   70   pix_data[27]        input      M4     0.042    119.580
west   71   pix_data[23]        input      M4     0.042    119.676
west   72   pix_data[1]         input      M4     0.042    119.772
west   73   pix_data[16]        input      M4     0.042    119.868
west   74   pix_data[95]        input      M4     0.042    119.964
west   75   pix_data[124]       input      M4     0.042    120.060
west   76   pix_data[42]        input      M4     0.042    120.156
west   77   pix_data[40]        input      M4     0.042    120.252
west   78   pix_data[91]        input      M4     0.042    120.348
west   79   pix_data[24]        input      M4     0.042    120.444
west   80   pix_data[106]       input      M4     0.042    120.540
west   81   pix_data[102]       input      M4     0.042    120.636
west   82   pix_data[71]        input      M4     0.042    120.732
west   83   pix_data[116]       input      M4     0.042    120.828
west   84   pix_data[22]        input      M4     0.042    120.924
west   85   pix_data[104]       input      M4     0.042    121.020
west   86   pix_data[61]        input      M4     0.042    121.116
west   87   pix_data[107]       input      M4     0.042    121.212
west   88   pix_data[118]       input      M4     0.042    121.308
west   89   pix_data[36]        input      M4     0.042    121.404
west   90   pix_data[110]       input      M4     0.042    121.500
west   91   pix_data[111]       input      M4     0.042    121.596
west   92   pix_data[20]        input      M4     0.042    121.692
west   93   pix_data[58]        input      M4     0.042    121.788
west   94   pix_data[4]         input      M4     0.042    121.884
west   95   pix_data[86]        input      M4     0.042    121.980
west   96   pix_data[90]        input      M4     0.042    122.076
west   97   pix_data[55]        input      M4     0.042    122.172
west   98   pix_data[28]        input      M4     0.042    122.268
west   99   pix_data[121]       input      M4     0.042    122.364
west   100  pix_data[122]       input      M4     0.042    122.460
west   101  pix_data[53]        input      M4     0.042    122.556
west   102  pix_data[125]       input      M4     0.042    122.652
west   103  pix_data[126]       input      M4     0.042    122.748
west   104  pix_data[19]        input      M4     0.042    122.844
west   105  pix_valid           input      M4     0.042    122.940
west   106  pix_data[50]        input      M4     0.042    123.036
west   107  pix_data[15]        input      M4     0.042    123.132
west   108  pix_data[79]        input      M4     0.042    123.228
west   109  pix_last            input      M4     0.042    123.324
west   110  pix_data[94]        input      M4     0.042    123.420
west   111  pix_data[93]        input      M4     0.042    123.516
west   112  pix_data[51]        input      M4     0.042    123.612
west   113  pix_data[99]        input      M4     0.042    123.708
west   114  pix_data[77]        input      M4     0.042    123.804
west   115  pix_data[25]        input      M4     0.042    123.900
west   116  pix_data[6]         input      M4     0.042    123.996
west   117  pix_data[62]        input      M4     0.042    124.092
west   118  pix_data[72]        input      M4     0.042    124.188
west   119  pix_data[60]        input      M4     0.042    124.284
west   120  pix_data[31]        input      M4     0.042    124.380
west   121  pix_data[32]        input      M4     0.042    124.476
west   122  pix_data[88]        input      M4     0.042    124.572
west   123  pix_data[35]        input      M4     0.042    124.668
west   124  pix_data[84]        input      M4     0.042    124.764
west   125  pix_data[69]        input      M4     0.042    124.860
west   126  pix_data[66]        input      M4     0.042    124.956
west   127  pix_data[65]        input      M4     0.042    125.052
west   128  pix_data[80]        input      M4     0.042    125.148
west   129  pix_data[76]        input      M4     0.042    125.244
west   130  pix_data[59]        input      M4     0.042    125.340
west   131  pix_data[8]         input      M4     0.042    125.436
north  1    site_data[0]        input      M5     145.212  241.338
north  2    site_data[20]       input      M5     145.308  241.338
north  3    site_data[23]       input      M5     145.404  241.338
north  4    site_data[44]       input      M5     145.500  241.338
north  5    site_data[34]       input      M5     145.596  241.338
north  6    site_data[22]       input      M5     145.692  241.338
north  7    site_data[12]       input      M5     145.788  241.338
north  8    site_data[5]        input      M5     145.884  241.338
north  9    site_data[35]       input      M5     145.980  241.338
north  10   site_data[31]       input      M5     146.076  241.338
north  11   site_data[27]       input      M5     146.172  241.338
north  12   site_data[15]       input      M5     146.268  241.338
north  13   site_data[1]        input      M5     146.364  241.338
north  14   site_data[14]       input      M5     146.460  241.338
north  15   site_valid          input      M5     146.556  241.338
north  16   site_data[7]        input      M5     146.652  241.338
north  17   site_data[62]       input      M5     146.748  241.338
north  18   site_data[58]       input      M5     146.844  241.338
north  19   site_data[54]       input      M5     146.940  241.338
north  20   site_data[50]       input      M5     147.036  241.338
north  21   site_data[47]       input      M5     147.132  241.338
north  22   site_data[43]       input      M5     147.228  241.338
north  23   site_data[40]       input      M5     147.324  241.338
north  24   site_data[38]       input      M5     147.420  241.338
north  25   site_data[17]       input      M5     147.516  241.338
north  26   site_data[32]       input      M5     147.612  241.338
north  27   site_data[2]        input      M5     147.708  241.338
north  28   site_last           input      M5     147.804  241.338
north  29   site_data[24]       input      M5     147.900  241.338
north  30   site_data[21]       input      M5     147.996  241.338
north  31   site_data[19]       input      M5     148.092  241.338
north  32   site_data[16]       input      M5     148.188  241.338
north  33   site_data[13]       input      M5     148.284  241.338
north  34   site_data[10]       input      M5     148.380  241.338
north  35   site_ready          output     M5     148.476  241.338
north  36   site_data[9]        input      M5     148.572  241.338
north  37   site_data[3]        input      M5     148.668  241.338
north  38   site_data[63]       input      M5     148.764  241.338
north  39   site_data[61]       input      M5     148.860  241.338
north  40   site_data[18]       input      M5     148.956  241.338
north  41   site_data[29]       input      M5     149.052  241.338
north  42   site_data[25]       input      M5     149.148  241.338
north  43   site_data[26]       input      M5     149.244  241.338
north  44   site_data[53]       input      M5     149.340  241.338
north  45   site_data[8]        input      M5     149.436  241.338
north  46   site_data[11]       input      M5     149.532  241.338
north  47   site_data[36]       input      M5     149.628  241.338
north  48   site_data[60]       input      M5     149.724  241.338
north  49   site_data[30]       input      M5     149.820  241.338
north  50   site_data[33]       input      M5     149.916  241.338
north  51   site_data[51]       input      M5     150.012  241.338
north  52   site_data[4]        input      M5     150.108  241.338
north  53   site_data[6]        input      M5     150.204  241.338
north  54   site_data[42]       input      M5     150.300  241.338
north  55   site_data[48]       input      M5     150.396  241.338
north  56   site_data[37]       input      M5     150.492  241.338
north  57   site_data[39]       input      M5     150.588  241.338
north  58   site_data[59]       input      M5     150.684  241.338
north  59   site_data[46]       input      M5     150.780  241.338
north  60   site_data[57]       input      M5     150.876  241.338
north  61   site_data[45]       input      M5     150.972  241.338
north  62   site_data[49]       input      M5     151.068  241.338
north  63   site_data[41]       input      M5     151.164  241.338
north  64   site_data[55]       input      M5     151.260  241.338
north  65   site_data[56]       input      M5     151.356  241.338
north  66   site_data[28]       input      M5     151.452  241.338
north  67   site_data[52]       input      M5     151.548  241.338
east   1    res_data[56]        output     M4     300.630  118.332
east   2    res_data[62]        output     M4     300.630  118.428
east   3    res_data[41]        output     M4     300.630  118.524
east   4    res_data[6]         output     M4     300.630  118.620
east   5    res_data[8]         output     M4     300.630  118.716
east   6    res_data[52]        output     M4     300.630  118.812
east   7    res_data[33]        output     M4     300.630  118.908
east   8    res_data[44]        output     M4     300.630  119.004
east   9    res_ready           input      M4     300.630  119.100
east   10   res_data[2]         output     M4     300.630  119.196
east   11   res_data[28]        output     M4     300.630  119.292
east   12   res_data[63]        output     M4     300.630  119.388
east   13   res_data[55]        output     M4     300.630  119.484
east   14   res_data[24]        output     M4     300.630  119.580
east   15   res_data[23]        output     M4     300.630  119.676
east   16   res_data[45]        output     M4     300.630  119.772
east   17   res_data[20]        output     M4     300.630  119.868
east   18   res_data[1]         output     M4     300.630  119.964
east   19   res_data[38]        output     M4     300.630  120.060
east   20   res_data[9]         output     M4     300.630  120.156
east   21   res_data[35]        output     M4     300.630  120.252
east   22   res_data[17]        output     M4     300.630  120.348
east   23   res_data[49]        output     M4     300.630  120.444
east   24   res_data[12]        output     M4     300.630  120.540
east   25   res_data[11]        output     M4     300.630  120.636
east   26   res_data[26]        output     M4     300.630  120.732
east   27   res_data[37]        output     M4     300.630  120.828
east   28   res_data[57]        output     M4     300.630  120.924
east   29   res_data[51]        output     M4     300.630  121.020
east   30   res_data[25]        output     M4     300.630  121.116
east   31   res_data[29]        output     M4     300.630  121.212
east   32   res_data[53]        output     M4     300.630  121.308
east   33   res_data[36]        output     M4     300.630  121.404
east   34   res_data[3]         output     M4     300.630  121.500
east   35   res_data[43]        output     M4     300.630  121.596
east   36   res_data[47]        output     M4     300.630  121.692
east   37   res_data[50]        output     M4     300.630  121.788
east   38   res_data[54]        output     M4     300.630  121.884
east   39   res_data[58]        output     M4     300.630  121.980
east   40   res_data[61]        output     M4     300.630  122.076
east   41   res_data[7]         output     M4     300.630  122.172
east   42   res_data[60]        output     M4     300.630  122.268
east   43   res_data[13]        output     M4     300.630  122.364
east   44   res_data[18]        output     M4     300.630  122.460
east   45   res_data[22]        output     M4     300.630  122.556
east   46   res_data[19]        output     M4     300.630  122.652
east   47   res_data[31]        output     M4     300.630  122.748
east   48   res_data[30]        output     M4     300.630  122.844
east   49   res_data[48]        output     M4     300.630  122.940
east   50   res_data[59]        output     M4     300.630  123.036
east   51   res_valid           output     M4     300.630  123.132
east   52   res_data[16]        output     M4     300.630  123.228
east   53   res_data[14]        output     M4     300.630  123.324
east   54   res_data[27]        output     M4     300.630  123.420
east   55   res_data[34]        output     M4     300.630  123.516
east   56   res_data[39]        output     M4     300.630  123.612
east   57   res_data[40]        output     M4     300.630  123.708
east   58   res_data[42]        output     M4     300.630  123.804
east   59   res_data[5]         output     M4     300.630  123.900
east   60   res_data[10]        output     M4     300.630  123.996
east   61   res_data[21]        output     M4     300.630  124.092
east   62   res_data[32]        output     M4     300.630  124.188
east   63   res_data[46]        output     M4     300.630  124.284
east   64   res_data[15]        output     M4     300.630  124.380
east   65   res_data[4]         output     M4     300.630  124.476
east   66   res_data[0]         output     M4     300.630  124.572
south  1    ring_din            input      M5     10.044   0.042
south  2    ring_stb_in         input      M5     10.140   0.042
south  3    scan_in[0]          input      M5     12.252   0.042
south  4    scan_in[10]         input      M5     12.348   0.042
south  5    scan_in[11]         input      M5     12.444   0.042
south  6    scan_in[12]         input      M5     12.540   0.042
south  7    scan_in[13]         input      M5     12.636   0.042
south  8    scan_in[14]         input      M5     12.732   0.042
south  9    scan_in[15]         input      M5     12.828   0.042
south  10   scan_in[1]          input      M5     12.924   0.042
south  11   scan_in[2]          input      M5     13.020   0.042
south  12   scan_in[3]          input      M5     13.116   0.042
south  13   scan_in[4]          input      M5     13.212   0.042
south  14   scan_in[5]          input      M5     13.308   0.042
south  15   scan_in[6]          input      M5     13.404   0.042
south  16   scan_in[7]          input      M5     13.500   0.042
south  17   scan_in[8]          input      M5     13.596   0.042
south  18   scan_in[9]          input      M5     13.692   0.042
south  19   clk                 input      M5     31.452   0.042
south  20   dbg_bank[0]         output     M5     148.860  0.042
south  21   scan_out[5]         output     M5     148.956  0.042
south  22   scan_out[2]         output     M5     149.052  0.042
south  23   scan_out[6]         output     M5     149.148  0.042
south  24   scan_out[4]         output     M5     149.244  0.042
south  25   scan_out[0]         output     M5     149.340  0.042
south  26   scan_out[12]        output     M5     149.436  0.042
south  27   rst_n               input      M5     149.532  0.042
south  28   ring_clk            input      M5     149.628  0.042
south  29   dbg_return_bank[3]  output     M5     149.724  0.042
south  30   scan_out[11]        output     M5     149.820  0.042
south  31   scan_out[13]        output     M5     149.916  0.042
south  32   dbg_return          output     M5     150.012  0.042
south  33   dbg_grant           output     M5     150.108  0.042
south  34   dbg_bank[2]         output     M5     150.204  0.042
south  35   scan_out[1]         output     M5     150.300  0.042
south  36   test_mode           input      M5     150.396  0.042
south  37   dbg_return_bank[1]  output     M5     150.492  0.042
south  38   scan_out[15]        output     M5     150.588  0.042
south  39   scan_out[9]         output     M5     150.684  0.042
south  40   scan_en             input      M5     150.780  0.042
south  41   scan_out[3]         output     M5     150.876  0.042
south  42   scan_out[7]         output     M5     150.972  0.042
south  43   dbg_bank[1]         output     M5     151.068  0.042
south  44   dbg_return_bank[0]  output     M5     151.164  0.042
south  45   dbg_return_bank[2]  output     M5     151.260  0.042
south  46   scan_out[14]        output     M5     151.356  0.042
south  47   scan_out[8]         output     M5     151.452  0.042
south  48   ring_rst_n          input      M5     151.548  0.042
south  49   dbg_bank[3]         output     M5     151.644  0.042
south  50   scan_out[10]        output     M5     151.740  0.042
south  51   ring_stb_out        output     M5     290.556  0.042
south  52   ring_dout           output     M5     290.652  0.042
=====  ===  ==================  =========  =====  =======  =======

.. end of pin table
