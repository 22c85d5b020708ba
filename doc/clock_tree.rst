===========================
Ogbomosho-CDM clock tree
===========================

The block has two clock trees. ``clk`` reaches about 19,500 registers, the
24 SRAMs and the six lane clock gates, and ``ring_clk`` reaches the 89
registers of the configuration ring. Both enter on the south edge and both
trees are built by ``flow/cts.tcl`` on the scan-stitched placement, with
their settings in ``flow/settings_route.tcl``.

Sinks
=====

==================  ===============================  ===========================
sinks               count                            branch
==================  ===============================  ===========================
free registers      8,385                            ``clk``, ungated
lane registers      1,848 per lane, 11,088 in all    below ``lane[i].u_gate``
lane clock gates    6                                ``clk``, ungated
SRAM clock pins     24                               a leaf of the ungated tree
ring registers      89                               ``ring_clk``
==================  ===============================  ===========================

The lane registers include the measurement pipeline. The flops that form a
lane's enable are free registers, because the enable must reach the gate
before the lane's clock runs. The reset term of each gate's enable comes
from the lane's own copy of the core reset, the register that also resets
the lane.

Building the tree
=================

Every level of both trees uses BUFx12f in LVT, root included, with sink
clustering. The platform estimates clock wires at about 51 ohm/um, which is
close to M2, while the tree is routed on M4 to M7. We size it for M5
(``set_wire_rc -clock -layer M5``, about 19 ohm/um), so the builder does not
buffer for wires that are in fact 2.7 times less resistive. The tree builder's dummy loads are
turned off, because it stops on CTS-0118 when both corners are loaded.

Each lane clock gate is a sink of the ungated tree and the root of a gated
branch of its own. The tree builder balances the six branches against the
free registers by inserting delay buffers, so a lane register and a free
register have about the same latency. The gate itself is clocked much
earlier than the registers, by the depth of its branch. Note that
``report_clock_skew`` pairs the gate's clock pin with the flops that drive
its enable and shows this difference (about 330 ps at SS) as skew. It is
the part of the cycle that the enable path loses, and not skew between
registers.

SRAM clock pins
---------------

Left on ``clk``, the SRAMs would get a macro tree of their own, which the
tree builder clocks far earlier than the registers around them. That costs
hold buffers on every SRAM input and setup on every SRAM output. The script
therefore cuts the 24 SRAM clock pins off before the tree is built. Once it
stands, each SRAM gets a leaf buffer of its own (BUFx6f) at its clock pin,
fed from the net above the register leaf whose driver is nearest to the
pin. The SRAM then sits at the same depth as the registers next to its
pins, and its 25 fF pin and the wire to it stay off their leaf. In run
``frozen`` the SRAMs hung on register leaves instead, and those leaves had
the worst clock slews of the block (up to 108 ps at TT).

Slow leaves
-----------

The tree builder sizes leaves by load and diameter only, and a few leaves
came out long and slow, mostly in the 89-register ``ring_clk`` tree, whose
leaves are not clustered (20 sinks over 86 um in run ``frozen``). After
the SRAMs are hung, every leaf net whose worst sink slew at SS (placement
estimate, clock wires as M5) is above 55 ps is cut in two along its longer
side. The half farther from its driver gets a clone of the leaf buffer on
the same parent net, and both buffers move to the centres of the sinks that
they keep, so neither drives its half over a long wire. This repeats up to
four times. On the
clock tree database of run ``frozen`` the estimate read 50 ps where the
sign-off read 35 ps at TT, and 150 ps where it read 105 ps, so 55 ps at SS
keeps the signed-off slews near 40 ps against the limit of 60 ps at TT.
The ECO stage repeats the split on the extracted routes with a target of
50 ps at SS, for leaves that the routes made slower than the estimate, and
a buffer left with one sink moves next to it. Until release 1.0 the tree
stage's split left the first buffer where the tree had put it, which left
one ring leaf buffer 77 um from its only register (76.3 ps at TT in the
closure run's second sign-off) and some split lane leaves behind long
wires. Both stages now share the split in ``flow/clock_leaves.tcl``.

Lane branch balance
-------------------

The tree builder balances the six lane branches against the free tree, but
not the leaves inside one branch. Its upper levels follow the lane's
bounding box, and the registers of ``lane[0]`` and ``lane[5]`` lie in
clusters around the bank ring, so some level-5 buffers came out 60 to
80 um from the leaf buffers that they drive. On the clock tree database of
the closure run the leaves of ``lane[5]`` arrived between 410 and 488 ps at
SS, and the late ones were all behind such buffers. Sink clustering
diameters of 20 and 30 um, a shorter buffer distance and splitting every
slow clock net at any level were tried on the same placement, and each of
them widened the spread (``lane[5]`` 117 to 161 ps) or moved whole branches
by up to 200 ps.

So after the leaf split, ``flow/clock_balance.tcl`` pads the early subtrees
of each lane branch. It finds the latest register below every net of the
branch (placement estimate at SS) and walks the branch from the gate down.
A subtree whose latest register is more than 15 ps ahead of the branch's
latest less 10 ps gets a BUFx4f in front of its driver, and the walk does
not go below it. The rounds repeat until no subtree qualifies. On the
closure run's placement this took 218 buffers in five rounds and left every
lane within 25 ps (table under Skew).

Scan order
----------

The scan stage stitches the chains by location before the tree exists, so
about 8,000 neighbours in a chain sat on different leaves, often in
different lane branches, and each such hop needed hold buffers. After the
tree, ``flow/scan_order.tcl`` restitches every chain over the same flops and
ports: it visits the leaves in nearest-neighbour order from the chain's
scan input and the flops of one leaf in a row. No chain ends on a
synchronizer's first stage, and buffers that repair had put on the old hops
are removed. On the clock tree database of run ``frozen`` this cut the hops
between leaves from 7,985 to 1,533.

After the tree
==============

The constraints are read again after ``set ::clock_tree_built 1``. The
clocks become propagated and every port budget counts from the mean clock
arrival at the registers, as the floorplan and clocking notes describe in
their section Clocking. Repair then
runs on the propagated clocks at two corners:

=========  ========  ================================================
check      corners   repair
=========  ========  ================================================
setup      SS        capped at 1,000 iterations, with no margin
hold       SS, FF    buffering, with a margin of 15 ps
=========  ========  ================================================

Setup repair is capped at 1,000 iterations so that a netlist far from
closure cannot run for hours. The frozen RTL reaches the period at
placement (-2.8 ps), so the cap is not reached. The SLVT share of the
standard cells must stay at or below 32% after repair, and the script stops
if it does not.

Margins
-------

=========================  ======  =======  ==================================
stage                      setup   hold     parasitics
=========================  ======  =======  ==================================
clock tree                 0 ps    15 ps    placement estimate
global route               0 ps    15 ps    global routes
ECO pass, repair           10 ps   10 ps    extracted, as the sign-off reads
ECO, acceptance            5 ps    5 ps     extracted, after the pass's route
=========================  ======  =======  ==================================

The hold margin before routing covers the change from estimated to
extracted parasitics, which moved single hold endpoints by up to 15 ps in
run ``frozen``.

The ECO stage (``flow/eco.sh``) works in passes on the routed layout. A pass
extracts the layout in a session of its own, reads the result in a timing
session and stops there if setup and hold hold the acceptance margins at
both corners, no pin is over its slew or load limit and no clock leaf is
over 50 ps at SS. Otherwise it splits slow leaves and nets, repairs slew,
setup and hold to the repair margins, legalizes the changed cells and gives
the touched nets new guides. A third session, with no timing data, routes
only those nets and keeps every other wire. The stage allows three repair
passes and stops with an error if the fourth check still misses.

Until release 1.0 the ECO removed every signal wire and routed the block
again, so its repairs were judged on routes that it never saw. A clean
build of release 1.0 lost setup that way (-4.8 ps before the ECO, -11.3 ps
after it, where the closure run had come out at +12.2 ps). The acceptance check now reads the very routes that the
stage hands on, so its margins need only cover the difference between the
flow's extraction and the sign-off's, which was under 1 ps in the closure
run, and a second build. Two runs of the detailed route on one global
route database gave the same database bit for bit (run record "Rebuild
run"), as did every stage before it, so a rebuild on this machine gives the
same figures. We keep 5 ps, because the clean build of release 1.0 counted 46,367
markers in the first iteration of the detailed route where the closure run
had 46,548, from what its figures show to be an equal input, on a machine
that we could not compare with this one.

The fakeram views are typical only, so an SRAM's hold requirement (about
50 ps) is the same at both corners while the data arrives faster at FF. The
FF corner therefore sets the hold buffers of the SRAM inputs.

Corners
=======

``read_corner_timing`` in ``flow/settings_route.tcl`` loads the SS and FF
libraries as two corners, with the SRAM views in both, and reads the
functional constraints once. It replaces ``read_stage_timing`` in the stages
from the clock tree onwards. Latency must be reported one corner at a time,
because ``report_clock_latency`` over both corners pairs the FF corner's
earliest arrival with the SS corner's latest.

Routing of the clock
====================

Clock nets are routed on M4 to M7 (``set_routing_layers -clock``), where the
tree's wire estimate was made.

Skew
====

``report_clock_skew`` gives a single worst figure per clock, so we measure
the skew between registers with ``scripts/clock_skew.tcl``. It reads a
database at one corner, with the kit libraries and the functional
constraints read after ``set ::clock_tree_built 1`` as in the clock tree
stage, and walks ``clk`` from the port through buffers and inverters. Every
lane clock gate starts a branch of its own, and every other cell on the
tree is a sink (a flop, an SRAM clock pin or a lane gate). Each timing
endpoint captured by ``clk`` forms a pair with every register in its
fan-in. The skew of a pair is the capture clock arrival minus the launch
clock arrival, so a positive skew takes hold margin and gives setup margin.
Both arrivals are late arrivals of the rising edge with the OCV derates
removed, because the early arrival is smaller by the kit's pin capacitance
ranges even without derates (by 28 ps at a ``lane[5]`` sink at SS). Path
exceptions are not applied, and the ring crossings drop out because they
are launched by ``ring_clk``.

For example, the clock tree database at SS is measured with::

    SKEW_ODB=build/cdm/6_1_cts.odb SKEW_CORNER=SS SKEW_REPORT=build/cdm/reports/skew_SS.rpt \
      openroad -exit -threads 4 scripts/clock_skew.tcl

On the clock tree database the parasitics are the placement estimate with
the clock wires sized as M5, as in the clock tree stage. For the final
database ``SKEW_SPEF`` names the SPEF, with ``%s`` standing for the corner.
The script stops with a FAIL line when it cannot measure, for example on a
database without a built tree (a clock net with more than 100 loads).
``tests/test_clock_skew.sh`` runs both databases at both corners, a missing
database and a copy of the tree database with its tree taken out, and reads
the databases from ``SKEW_CTS_ODB``, ``SKEW_FINAL_ODB`` and
``SKEW_FINAL_SPEF``. A run takes about 80 s on the clock tree database and
2 minutes on the final one.

Run ``frozen`` gives 549,651 connected pairs on both databases, leaving out
14,280 registers that feed themselves. The second row leaves out the 72
pairs that end at a lane gate, which move no percentile by more than
0.1 ps.

=======================  ============  ============  ============  ============
skew (ps)                tree, SS      tree, FF      final, SS     final, FF
=======================  ============  ============  ============  ============
earliest, all pairs      -245.8        -153.9        -243.1        -154.6
earliest, registers      -68.7         -61.6         -75.1         -65.9
1st percentile           -31.1         -30.1         -35.0         -33.9
5th percentile           -20.4         -18.1         -22.1         -19.6
median                   1.6           1.7           2.3           1.9
95th percentile          35.7          29.9          32.3          29.6
99th percentile          59.5          57.1          57.1          54.7
latest                   75.3          68.7          80.1          72.7
=======================  ============  ============  ============  ============

The clock arrives at the sinks as follows, given as spread (earliest to
latest arrival) in ps. The lane rows hold 2,115 flops each, and the free
tree holds 8,534 flops and the 24 SRAMs.

=======================  ================  ================  ================  ================
sinks                    tree, SS          tree, FF          final, SS         final, FF
=======================  ================  ================  ================  ================
all registers            93 (409 to 502)   79 (250 to 329)   91 (378 to 468)   77 (233 to 310)
free tree flops          58 (421 to 478)   50 (260 to 309)   55 (398 to 453)   48 (247 to 296)
SRAM clock pins          61 (441 to 502)   54 (275 to 329)   49 (420 to 468)   46 (263 to 309)
``lane[0]``              62 (409 to 471)   55 (250 to 305)   73 (378 to 450)   64 (233 to 297)
``lane[1]``              26 (426 to 453)   18 (254 to 271)   34 (402 to 436)   31 (241 to 272)
``lane[2]``              43 (416 to 458)   31 (253 to 284)   45 (392 to 437)   34 (240 to 274)
``lane[3]``              42 (414 to 456)   37 (253 to 289)   34 (399 to 434)   28 (245 to 273)
``lane[4]``              37 (428 to 466)   27 (255 to 281)   41 (410 to 451)   32 (246 to 278)
``lane[5]``              78 (410 to 488)   71 (252 to 323)   83 (380 to 463)   75 (235 to 310)
lane clock gates         61 (199 to 260)   31 (129 to 160)   69 (176 to 245)   36 (116 to 152)
=======================  ================  ================  ================  ================

The tree database holds 13,033 hold buffers and the final one 14,079, of
which 1,046 were added by the repair after the global route.

The figures show why the tree costs hold buffers. A hold check between two
registers passes only while the launch path's minimum delay exceeds the
skew of the pair plus the hold time, the 8 ps uncertainty and the derates
on the unshared clock paths, and repair adds 15 ps to that. At FF a scan
flop's clock-to-output delay is 30 to 36 ps on the final database's worst
hold paths, and a direct connection (a scan hop or a shift stage) has
little more. Such a pair therefore needs hold buffers as soon as its capture
clock is more than a few picoseconds late, and 5% of all pairs at FF are
more than 30 ps late. Two of the three worst hold paths at FF on the final
database are scan hops from ``lane[5]`` to ``lane[0]`` (pairs up to +48 ps
at FF), with four hold buffers each. The latest pairs of all lie within
``lane[5]``, from its input registers to its profile registers (+80 ps at
SS). The lane gates are clocked 100 to 250 ps ahead of the registers, as
described under Building the tree.

Skew budget
-----------

A pair whose capture clock is late by more than the launch path's minimum
delay less the hold time, the 8 ps uncertainty and the 15 ps repair margin
needs hold buffers, about one per 15 ps at FF. A pair whose capture clock is
early loses that skew from its setup time, against about 820 ps of usable
cycle. We therefore hold the tree to these figures, at SS on the clock tree
database:

==========================================  ============  ============================
figure                                      budget        reason
==========================================  ============  ============================
arrival spread over all registers           80 ps         under 10% of the cycle
pairs, 1st and 99th percentile              -35, +60 ps   about 5,500 pairs need hold
                                                          work, most behind logic
SRAM clock pins against the free flops      40 ps         SRAM inputs need no buffers
spread within each lane branch              30 ps         the lane's pipeline paths
                                                          stay inside its branch
scan hops between clock leaves              2,000         one hop a leaf at most
==========================================  ============  ============================

The lane budget has a row of its own because the critical paths of the
block run inside one lane, through its measurement unit, and never leave
the branch. The skew script reports each branch's spread and its pairs in
a section of its own (skew within each lane branch). The pads of section
Lane branch balance hold every branch to about 25 ps, which leaves the
tree some room for the routes, since the final database read up to 11 ps
more spread in a lane than the tree database in run ``frozen``.

The closure run (run record "Closure run") measured 78.4 ps of spread,
-31.3 and +59.2 ps at the 1st and 99th percentile, 39.2 ps over the SRAM
pins and 1,926 hops between leaves on its clock tree database, with 6,268
hold buffers against 13,033 in run ``frozen``. The widest branch is still
``lane[5]`` (77.4 ps), whose registers spread over the east half of the ring.
With the lane pads, the same placement gives 64.0 ps over all registers and
19.6 to 24.8 ps within the lanes (run record "Rebuild run").

TT was not measured. The SS and FF SPEF files of run ``frozen`` hold the
same extraction, so the final figures differ between corners by the cell
libraries only.

Open points
===========

The clock-pin slew at the typical corner and the skew of the port
registers are judged by sign-off only on the final layout.
