==========================================
Ogbomosho-CDM floorplan and clocking notes
==========================================

The block is built around its read crossbar. The sixteen image banks form a
ring around the centre, with their pins turned inwards, and the lanes fill the
space between the banks and the crossbar. Everything that talks to the outside
sits in strips between the ring and the die edge, next to its own port: the
ingest on the west, the site loader and its SRAMs on the north, the collector,
statistics and profile store on the east, and the ring, configuration, resets,
clocks and scan on the south.

Layout
======

Bank ring
---------

The banks run clockwise from the north-west corner of the ring. B0 to B3 sit
along the north, B4 to B7 down the east column, B8 to B11 along the south and
B12 to B15 up the west column. A fakeram has all its pins on its west edge, so
a bank that must face east is placed mirrored (MY). Banks are only ever placed
R0 or MY.

==============  ====================  ===========  ==========================================
place           banks                 orientation  pins face
==============  ====================  ===========  ==========================================
west column     B12 B13 B14 B15       MY           the ring interior
east column     B7 B6 B5 B4           R0           the ring interior
north pairs     B0 B1, B2 B3          MY, R0       each other, across a channel open southwards
south pairs     B11 B10, B9 B8        MY, R0       each other, across a channel open northwards
==============  ====================  ===========  ==========================================

The columns are listed from the south. In a pair the left bank is mirrored and
the right one is not, so both pin edges face the shared channel, and the
channel opens towards the crossbar. The bank logic (address select, write
override, return register) and the hold buffers of both banks are placed in
that channel.

Other SRAMs
-----------

The four site SRAMs stand directly above the north pairs in the same facing
order, so the site loader sits in the upper channels and between the two
pairs, where the site pins enter. The two map SRAMs form a facing pair in the
south-east corner of the east strip, and the two profile SRAMs are stacked in
its north-east corner with their pins to the west. The result pins enter in the
gap between the maps and the profile SRAMs, and the collector fills the strip
between the east bank column and these four macros.

Macros are found by master and by instance name, so the floorplan follows the
RTL's instance names (``bank[i]``, ``u_site_load.u_sram_i``,
``u_stats.u_map_i``, ``u_profile.u_prof_i``) and not a list of full paths.

Sizes
=====

All macro edges that face rows lie on a 2.16 um grid. This is eight rows of
0.27 um and 45 M4 tracks of 0.048 um, so every macro edge is a row boundary
and the SRAM pins land on M4 tracks in both R0 and MY.

================================  ==========  =================================================
quantity                          value       derivation
================================  ==========  =================================================
core                              296.352 x   cell area 19,302 um2 (frozen RTL's synthesis)
                                  237.06 um   plus macros 19,966 um2, at 56% start
                                              utilization and aspect 1.25, on the grid
die margin                        2.16 um     one grid step around the core
macro halo                        2.16 um     one grid step, with no rows inside
pair channel                      12.96 um    two halos and 8.64 um of rows, see below
stack gap                         4.32 um     two halos, routing only
west strip                        10.8 um     ingest port and skid registers
south strip                       10.8 um     ring, configuration and reset logic
east gap                          21.6 um     collector reorder buffer
================================  ==========  =================================================

A fakeram input needs about 50 ps of hold at every corner, which is about
five BUFx2 cells. A bank has 74 inputs, so its hold buffers take
74 x 5 x 0.073 = 27 um2. Its return register (68 flops) and write select take
about 40 um2 more. One pair channel offers 8.64 x 42 = 363 um2 of rows for
two banks, which leaves the channel under half full before repair.

The macros cover 19,966 um2 in total: 20 fakeram_256x64 of 702 um2, two
fakeram_256x128 of 1,404 um2 and two fakeram7_64x256 of 1,556 um2.

Pins
====

=======  ==============================================  =========  ============================
edge     ports                                           layer      place
=======  ==============================================  =========  ============================
west     ``pix_*``                                       M4         whole edge
north    ``site_*``                                      M5         between the two north pairs
east     ``res_*``                                       M4         between maps and profiles
south    ``ring_din``, ``ring_stb_in``                   M5         within 8 um of the west end
south    ``ring_dout``, ``ring_stb_out``                 M5         within 8 um of the east end
south    clocks, resets, ``dbg_*``, ``scan_*``,          M5         the rest of the edge
         ``test_mode``
=======  ==============================================  =========  ============================

Signals and clocks are routed on M2 to M7. M8 and M9 carry only the grid.

Power grid
==========

=====  ==========  ========  ===============================================
layer  width (um)  pitch     role
=====  ==========  ========  ===============================================
M1     0.018       0.54      cell rails
M2     0.018       0.54      cell rails, joined to M1 by one via a rail pitch
M5     0.12        5.4       straps over the core and over every SRAM
M6     0.288       5.4       straps
M7     0.544       21.6      straps
M8     1.8         10.8      straps
M9     1.8         10.8      straps and the VDD and VSS block pins
=====  ==========  ========  ===============================================

Each row of the table holds one VDD and one VSS strap a pitch. On M8 and M9
the first VSS strap is centred 2.9 um into the core and its VDD strap 5.4 um
further, so that every 20 um bump pad of the integration notes covers two
straps of its own net (only one at the west edge). The SRAM supply pins are
M4 bars across the macro, which the M5 straps of the SRAM grid pick up. The
V6 and V8 arrays get an explicit cut pitch (0.078 and 0.114 um), because
pdngen's default arrays break the deck's cut spacing. The platform gives M8
and M9 no resistance, so every timing stage sets them to the extraction
rules' values before any parasitic estimate.

Drop budget
-----------

The static drop must stay within 3% of 0.7 V, 21 mV, on each net. We size
the grid level by level with ``scripts/ir_levels.py``, which runs OpenROAD's
``analyze_power_grid`` on a database with the same cell power and feed
points as the sign-off run, and then again with the levels above a given
one made ideal. The drop that disappears when a level is made ideal is that
level's share. Resistances are the platform's (ohms a square at minimum
width, ohms a cut), with M8 and M9 taken as M7: M1 1.27, M2 0.83, M5 0.46,
M6 0.38, M7 to M9 0.40 ohm a square, V1 to V3 17.2, V4 and V5 11.8, V6 and
V7 8.2, V8 6.3 ohm a cut.

At the sign-off power of run ``frozen`` (134.9 mW, 193 mA in each net, 9.2 mA
a bump) the first grid, with single M8 and M9 straps of 1.6 um every 21.6 um
and each bump feeding its strap at one point, gave:

===================================  ===========  ==================
level                                frozen grid  budget of the new
===================================  ===========  ==================
M8, M9, their vias and the feed      8.51%        1.5%
M7 and V6                            0.17%        0.3%
M5, M6 and V5                        0.06%        0.1%
vias and stubs from M2 to M5         0.10%        0.2%
M1 and M2 rails and V1               0.66%        0.9%
total                                9.50%        3.0%
===================================  ===========  ==================

Nearly all of the drop was in M9 around the feed points. With 9.2 mA
entering a 1.6 um strap of 0.25 ohm/um at a single 1.6 um square, cells
next to a bump already saw 7%. Feeding the same grid along the part of the
strap that a 20 um pad covers brought VDD to 2.57%, and M8 and M9 straps of
2.5 times the conductance then to 1.61% (both by the same analysis on the
final database of run ``frozen``). M8 and M9 may be at most 2 um wide in this
kit, so the new grid doubles the straps instead, 1.8 um every 10.8 um (2.25
times the conductance), and the pads now cover two straps of their net.
The levels below M7 keep their sizes, with the budgets above leaving room
for growth in power. The rails are the next largest part. Their drop is set
by the 0.018 um M1 and M2 rails between M5 straps 5.4 um apart, and they
cost no routing track.

The M1 to M2 vias stand one a rail pitch (0.54 um) along each rail. pdngen's
default array put a via every 0.036 um, 4.8 million cuts in all, which the
detailed router loads as fixed shapes. With those arrays removed, its memory
at 20% of the first iteration on the global-route database of run
``frozen`` fell from 31.1 to 19.9 GB. One cut a rail pitch carries about
1.6 uA, which adds no measurable drop.

M8 and M9 carry no signals, so the denser top straps cost no routing. The
routing cost of the grid below them is unchanged, and is judged from the
global route's usage on M2 to M7 in the run record.

Clocking
========

``clk`` (888.9 ps) and ``ring_clk`` (10 ns) enter on the south edge. Each lane
has its own ICG, whose SE pin is driven by ``scan_en``. Only the ring slice,
its acknowledge synchronizer and the ring reset synchronizer run on
``ring_clk``, 87 flops in all. Everything else, the SRAMs included, is on
``clk``.

Before the clock tree the clocks are ideal and the port budgets count from the
clock edge. The constraints are sourced again once the tree is built, after
``set ::clock_tree_built 1``, which makes the clocks propagated and moves every
port budget to the mean arrival at the registers.

Constraints
===========

Both modes share one file, and each mode file sets the core period and the
case analysis before sourcing it.

============  ==================================  ==================================
item          ``func``                            ``shift``
============  ==================================  ==================================
``clk``       888.9 ps                            10 ns
``ring_clk``  10 ns                               10 ns
case          ``scan_en`` 0, ``test_mode`` 0      ``scan_en`` 1, ``test_mode`` 1
============  ==================================  ==================================

Setup uncertainty is 27 ps on ``clk`` and 300 ps on ``ring_clk``, and hold
uncertainty 8 ps on both. Cells and nets are derated by 5% early and late, and
the fakeram arcs by 10% because their views are typical only. Every input is
driven by a BUFx2_ASAP7_75t_R and every output loads 5 fF.

=============================================  ===============  ===========================
ports                                          clock            budget, in and out
=============================================  ===============  ===========================
``pix_*``, ``dbg_*``, ``scan_en``,             ``clk``          40% of the core period
``test_mode``, ``scan_in[14:0]``,
``scan_out[14:0]``
``site_*``                                     ``clk``          55% of the core period
``res_*``                                      ``clk``          50% of the core period
ring ports, ``scan_in[15]``, ``scan_out[15]``  ``ring_clk``     4 ns
=============================================  ===============  ===========================

``res_ready`` has no port register, so its budget covers the whole path to the
result register's load enable.

The ring handshake crossings (request and frame into the core, acknowledge and
answer back) and the two reset pins have a maximum delay of one core cycle
with the clock latency ignored, and no hold check. There are no clock groups
and no other false paths.

Scan
====

Scan is inserted after placement. Every DFFHQN is swapped for the SDFH of the
same drive and flavour. SDFH has only QN, and its scan path inverts like its
data path. The asynchronous-reset flops of the reset synchronizers are left
out. Chains 0 to 14 hold the ``clk`` flops, cut into vertical strips of equal
count. Each chain climbs the left half of its strip and comes back down the
right half, so it starts and ends near the south edge, where the scan pins are. Chain
15 holds the ``ring_clk`` flops in nearest-neighbour order. A chain whose last
flop would be the first stage of a synchronizer is reordered, so that flop
moves inwards.

``scan_en`` reaches every scan flop and clock gate through a tree that the
scan stage builds by location: one BUFx4f for each 8 um tile of SE pins and
one BUFx8 for each 48 um tile of those buffers. Repair alone would string
slew buffers along the net in a chain across the core. Both modes hold
``scan_en`` constant, so the tree is never timed, but it must still meet the
slew and capacitance limits.

Flow
====

Each stage is one script under ``flow/`` and reads the checkpoint of the stage
before it. Sizes, layers and margins live in ``flow/settings.tcl``.

==============  ======================  ======================================  =================================
target          script                  work                                    output in ``build/cdm``
==============  ======================  ======================================  =================================
``synth``       ``flow/synth.tcl``      Yosys, LVT first, SRAMs as black boxes  ``1_synth.v``, cell counts
``floorplan``   ``flow/floorplan.tcl``  die, rows, macros, taps, pins           ``2_floorplan.odb``
``pdn``         ``flow/pdn.tcl``        M1 to M9 grid, supply pins on M9        ``3_pdn.odb``
``place``       ``flow/place.tcl``      port buffers, timing-driven global      ``4_1_global.odb``,
                                        placement, repair, legalization         ``4_place.odb``
``scan``        ``flow/scan.tcl``       scan flops, enable tree, 16 chains      ``5_scan.odb``, ``5_scan.v``
``cts``         ``flow/cts.tcl``        clock tree, SRAM leaves, leaf split,    ``6_1_cts.odb``
                                        scan order by leaf, setup and hold
``groute``      ``flow/route.tcl``      global route, repair on the routes      ``6_2_grt.odb``
``droute``      ``flow/detail.tcl``     detailed route, fill                    ``6_3_route.odb``
``eco``         ``flow/eco.sh``         passes of extraction, leaf split,       ``6_4_eco.odb``, ``6_4_eco.spef``
                                        slew, setup and hold repair, and a
                                        route of the touched nets
``finish``      ``flow/finish.tcl``     final database, netlist, GDS            ``6_final.odb``, ``6_final.gds``
==============  ======================  ======================================  =================================

A stage reruns when the checksums of its inputs change (``build/cdm/stamps``),
not their dates, so a build folder brought back under a fresh checkout is
reused as far as its inputs are unchanged.

Synthesis maps for delay at the core period, with no adder map and no early
ABC pass, over LVT, RVT and SLVT cells. LVT is named first, so it gives the
flops. DFFHQx4 is barred because it has no scan twin, which leaves every flop
on DFFHQN. The instantiated ICG and DFFASRHQN cells are kept as they are.

Every timing stage works at SS with the functional constraints. The clock
tree stage can source the constraints again after ``set ::clock_tree_built 1``
with no other change.

Placement runs in two parts, and CI's early sign-off reads the first.
``CDM_PLACE_PART=global`` writes ``4_1_global.odb`` and ``CDM_PLACE_PART=detail``
continues from it. Timing-driven global placement takes most of an hour at
this size, almost all of it in two rebuffering passes over every pin.

Note that OpenROAD reads a command file as it runs it. A flow script that is
edited while its stage runs can stop the stage halfway, or run part of the
new text, so scripts must not be changed under a running flow.

Checks
======

``scripts/check_floorplan.tcl`` holds a database to the flow settings at four
levels (floorplan, global, scan and final), and the chain settings to the
specification's plan (section Scan and clock gating). At every level it
checks the macro groups and counts, that each macro is fixed inside the core
with its halo and a row boundary, that no macro or row enters another macro's
halo, the bank orientations and pair channels, the core aspect (1.0 to 1.3),
the pin edges, layers and ring ends, and the routing layers. It also checks
that the settings give 16 chains with the ring flops on chain 15 and that the
block has a ``scan_in`` and ``scan_out`` pair for each chain. The floorplan
level holds the start utilization (0.56), and the later levels the
utilization window (0.45 to 0.70). After global placement it adds that every
cell is placed and that the supply pins are on M9. Cells may still lie over
a halo there, because the detailed placer moves them out, so only the scan
level requires every cell to be clear of the halos. After scan it also
follows every chain from ``scan_in[i]`` to ``scan_out[i]`` and checks that
every scan flop is in exactly one chain, that each chain has one clock
(``ring_clk`` for chain 15), that no chain ends on a synchronizer's first
stage, and that every scan flop and clock gate has SE on ``scan_en``. The
final level adds the SLVT share.

``tests/test_check_floorplan.sh`` runs the check at the floorplan level on
the floorplan database and at the scan level on the scan database, with the
flow settings and with broken copies of them in ``tests/cases/flow`` (pin
sides, halo, bank orientation, start utilization, ring chain, chain count).
It also moves the last ring flop to the head of chain 0 with
``tests/cases/flow/scan_mixed_clocks.tcl`` and checks the result at the scan
level. Every broken input must fail with its own complaint.

``make ci-flow`` runs synthesis, the floorplan, the power grid, placement
and scan, with the check at the floorplan, global and scan levels. It stops
on an SDC query that matches nothing, an unconstrained endpoint or unclocked
register, a check failure or an unconnected supply pin. CI runs it without
the timing-driven passes of global placement (``CDM_GPL_TIMING=0``), and
then the failing cases above.
