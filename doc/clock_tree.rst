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
before the lane's clock runs.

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
therefore cuts the 24 SRAM clock pins off before the tree is built, and
afterwards connects each one to the leaf net of the ungated tree whose
driver is nearest to its pin. A bank SRAM then shares a leaf with registers
next to its pins, in its pair channel or its column.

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

Setup repair is capped because the RTL still misses the slow corner by a
few hundred picoseconds, and an open-ended repair at that distance runs for
hours on a netlist that will be replaced. The cap should go once the
placement is within about 50 ps of the period. The SLVT share of the
standard cells must stay at or below 32% after repair, and the script stops
if it does not.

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

Open points
===========

The figures below come from the clock tree trial, whose run record gives
the rest.

* The lane gates' enables include the core reset, which comes from a single
  flop (``u_core_reset.stage[1]``). That path crossed the die through six
  buffers and missed setup at SS by up to 155 ps, in the 500 ps that the
  early gate clock leaves it. A registered copy of the reset term next to
  each gate would shorten it.
* Scan chains are cut into vertical strips before the tree exists, so a
  chain hops between leaf buffers and between lane branches. About two
  thirds of the hold endpoints at the clock tree stage were scan inputs.
  Stitching each chain along the leaves of one branch after the tree would
  remove most of those hold buffers.
* The clock-pin slew at the typical corner and the skew of the port
  registers are judged by sign-off only on the final layout.
