==========================
Ogbomosho-CDM test plan
==========================

The testbench ``cdm_tb`` drives one ``cdm`` from the case files in
``tests/cases``, which the reference model writes. It sends the pixel beats
and site descriptors of a case in file order, takes the results, acts as
the host of the configuration ring and watches the debug ports of the
traced lane. A run is chosen with ``+test=NAME`` and ends with
``BENCH PASS`` or ``BENCH FAIL``. A failing check prints a line that starts
with ``MISMATCH`` and names the run, the index and the expected and received
values. The run stops after five of them.

Clocks and resets
=================

``clk`` runs at ``+period_ns`` (0.8889 ns). ``ring_clk`` runs at 10 ns with
its first edge at 3.217 ns, so its edges drift against ``clk``. Every run
starts with both resets asserted and releases them at odd moments. The scan
inputs and ``test_mode`` are held at 0.

A reset pin reaches the logic through the two synchronizer flops and the
two reset flops of its domain, so we take the ring domain to be out of
reset from the fifth rising edge after ``ring_rst_n`` rises. The ring host
starts its first frame after a ring reset on that edge. That is earlier
than the interface asks of a host (interface, section Ring), but the bench
holds a single block, and in simulation its synchronizer always takes the
release at the first edge. In the core domain each unit's reset copy adds a
flop, so the output flops take a core reset on the fourth rising edge of
``clk`` after ``rst_n`` falls, and the port checks during a core reset
begin on the fifth.

Checks in every run
===================

Results are compared in order with ``res.hex``. A result that differs or
one beyond the expected count fails the run, and so does a result still
missing when the run's cycle limit has passed. While ``res_valid`` is high
and ``res_ready`` low, the next cycle must show the same word with
``res_valid`` still high. Every run also has a watchdog of about twice its
simulated time.

The ring host shifts one 48-bit frame per slice, bit 0 first, holds the
strobe low for 8 ring cycles and collects the answers with the next shift.
Exactly 48 bits per slice must come out. A write must come back with done
set and otherwise unchanged. A read must come back with done set and the
same command and address. A null frame carries random address and data and
must come back unchanged. The first frame after a ring reset must come back
as zeros.

Grants and returns of the traced lane are paired by bank, oldest first. A
return with no grant outstanding fails, and so does a grant left without
its return once the block is idle. The grants of the traced lane are cut
into sites of 16, and a site that takes one bank twice fails.

Runs
====

===================  ==========================================  ==================================================  ======================
run                  drives                                      checks                                              rule or review item
===================  ==========================================  ==================================================  ======================
``workload``         maps cleared, then ``workload`` at full     results, map entries of every used field and of     Normal operation, R1
                     rate on both streams, ``res_ready`` high    two unused ones against ``map.hex``, STATUS tile
                                                                 and profile counts, figure ``site_rate_pct``
``conflict_free``    TRACE 2, ``single_tile`` at full rate       results, every site of lane 2 on 16 distinct        Allocation, R6
                                                                 banks, latency 6, at least one site granted on 16
                                                                 consecutive cycles and one site started 16 cycles
                                                                 after the previous one
``latency``          ``workload``, one tile for each TRACE       latency 6 at every bank, all 16 banks returned for  Debug ports, R7
                     value from 0 to 7, TRACE changed while      every lane below LANES, all four debug ports held
                     the block is idle                           at 0 for a value at or above LANES, figures
                                                                 ``bank_latency_max`` and ``bank_latency_spread``
``ring``             register reads and writes, unknown          reset values, unlisted bits and addresses read 0,   Configuration ring,
                     commands, frames with done set, then        read-only writes complete without effect, odd       Registers, R8
                     ``one_field`` with ``res_ready`` high 8%    frames pass unchanged, every read of map entry
                     of cycles and map entry (0, 7) read over    (0, 7) equals a state reached by the results
                     and over                                    received so far, never an earlier one than the
                                                                 read before, and at least two reads fall between
                                                                 updates
``reset_core``       ``workload``, ``rst_n`` alone after 700     ready and ``res_valid`` low during the reset, a     Clock domains and
                     results, a ring write during the reset,     write during the reset comes back unchanged and     resets, R3, R5, S3
                     then ``small`` offered from the release     has no effect, results before the reset match
                                                                 ``workload`` and after it ``small`` from tile 0
``reset_ring``       ``workload``, ``ring_rst_n`` alone in the   results unaffected, the interrupted frame not       Clock domains and
                     middle of a frame and again 4 ring cycles   executed, the frame cleared, the write taken        resets
                     after a strobe falls, each followed by a    before the second reset completed, commands in
                     command on the first cycle out of reset     the first cycle out of reset answered
``backpressure``     maps cleared, then ``workload`` with        every result exactly once and in order, held        Collector,
                     random idle cycles on both streams and a    while not taken, word 0 of every used map entry     Statistics, R2
                     ``res_ready`` duty of 5 to 100% that        against ``map.hex`` at the end
                     changes every 200 cycles (``+seed``),
                     word 0 of the used map entries read over
                     and over
``errors``           ``errors``                                  results of tiles 0 and 5 only, STATUS error bits    Tiles, S1, R5
                                                                 and tile count 6, each sticky bit cleared alone by
                                                                 writing one, other bits ignore writes
``overflow``         THRESH and SCALE from ``meta.hex``, then    results with ``profile_stored``, profile count 64,  Profile store, S4
                     ``overflow``, then tile 0 again once for    entries 0 and 63 of both images whole and word 0
                     each TRACE value below LANES                of every entry against ``prof.hex``, then both
                                                                 profile buffers of every lane
``clear``            ``overflow`` with CLEAR written after 150   results, and one retirement boundary inside the     Statistics, S2
                     results                                     clear's window that explains every used map
                                                                 entry, every ``profile_stored`` flag, the
                                                                 profile count and profile entries 0 and 1
``ring_core_reset``  ring through two shifting stand-in slices,  every frame of the stand-ins unchanged, both         Configuration ring, R4
                     core reset released once while a request    writes to the slice unchanged with done clear, a
                     is pending and once in the middle of the    read in the frame shifted across the release
                     next frame                                  answered, registers at their reset values
``profiles``         maps cleared, THRESH and SCALE from         results, site rate at least 80% of LANES/16,        Statistics, Profile
                     ``meta.hex``, then ``profiles`` at full     every word of the used map entries and of two       store, Collector,
                     rate on both streams, ``res_ready`` high,   unused ones against ``map.hex``, every word of      S4
                     then tile 0 again once for each TRACE       both images of every stored profile entry against
                     value below LANES                           ``prof.hex``, STATUS tile and profile counts, then
                                                                 both profile buffers of every lane
===================  ==========================================  ==================================================  ======================

A map read of word 0 takes a read slot of the statistics unit, so in
``backpressure`` some reads meet a result that waits for that slot while
the next one is offered. An update lost there shows in the count of its
entry.

The ``profiles`` run measures its site rate as ``workload`` does and
must reach 80% of LANES/16, the specification's bar for the workload. Its
64 profile copies hold off retirement for 11 cycles each, but the lanes
keep measuring meanwhile, so the RTL still reaches 95.2%. A collector that
releases the wrong buffer after a copy leaves lanes with one buffer, and
the rate then falls to about 56%.

Both profile buffers of every lane are checked at the end of ``overflow``
and ``profiles``, after their other checks. Tile 0 of the case is sent
again once for each lane, with TRACE set to that lane while the block is
idle, and the traced lane must start at least one site 16 cycles after the
previous one. Only a lane whose other buffer is free can do that, and a
lane with both buffers free does it for most of its sites (at least 70 of
about 85 in either run). With the profile store full, the results of a
repeated tile equal those of tile 0 in ``res.hex`` with the tile number of
the repeat and ``profile_stored`` clear.

A TRACE value at or above LANES selects no lane, and all four debug
outputs stay at 0 (interface, section Registers).

The ``clear`` run takes the results received when the strobe of the CLEAR
frame falls as the earliest possible boundary and those received when
STATUS bit 2 is seen clear as the latest. For each boundary ``k`` in that
range the testbench folds the results from ``k`` on into cleared entries,
counts the out-of-tolerance results from ``k`` on, and expects
``profile_stored`` on the first 64 of them. Profile entry ``e`` must then
hold the profile of the out-of-tolerance result that was ``e``-th after
``k``, where ``prof.hex`` has it.

Figures
=======

The site rate is measured from the first to the last result of
``workload``, with ``N`` results and cycle numbers ``c_first`` and
``c_last`` of their transfers:

``site_rate_pct = 100 * 16 * (N - 1) / (LANES * (c_last - c_first))``

``LANES`` is read from CONFIG. The latency of a grant is the number of
cycles from its ``dbg_grant`` to the ``dbg_return`` that carries its bank.
``bank_latency_max`` is the largest latency seen at any bank, and
``bank_latency_spread`` the largest less the smallest.

Four-state check
================

``scripts/four_state_check.sh`` runs a short simulation of the block in
Icarus Verilog with the testbench ``cdm_xcheck_tb``, in which every input
is driven to a known value from the start. Both reset pins fall just after
time 0 and are held for 100 core cycles. The pixel sender then sends one
tile, the site sender a list of three descriptors (two sites and a window
error), and the ring host writes TRACE to 1 and shifts a null frame for
the answer.

From the fifth rising edge of ``clk`` after ``rst_n`` falls (section Clocks
and resets), ``pix_ready``, ``site_ready``, ``res_valid``, ``dbg_grant``,
``dbg_return`` and ``scan_out`` must be 0 or 1 at every rising edge. The
same rule holds for ``ring_dout`` and ``ring_stb_out`` on ``ring_clk``
after ``ring_rst_n`` falls. ``res_data``, ``dbg_bank`` and
``dbg_return_bank`` must be known at every rising edge where ``res_valid``,
``dbg_grant`` or ``dbg_return`` is high. The SRAM models return an unknown
word after a cycle without chip enable, as the kit's views do.

Icarus does not accept some constructs of the RTL, among them variable
selects into multi-dimensional packed arrays, a part-select of a
concatenation and an array parameter. The script then simulates the design
as Yosys elaborates it with ``read_slang``, where each ``if`` and ``case``
is a multiplexer, so an unknown condition spreads further than it would in
the source. The script prints one line per check and ends with the number
of checks passed and failed. It fails on any unknown value, on a compile
error and when the simulation stops before its end marker.
``tests/test_four_state_check.sh`` runs it on the RTL and on a copy whose
``res_valid`` flop in the collector has no reset, and expects the copy to
fail on ``res_valid``.

Not reached from the ports
==========================

A ring command runs at most once per frame, so a map read can't arrive
during a clear, which takes about 256 core cycles. STATUS bit 2 is
therefore only seen clear. A profile readback meets a commit only by chance.

The reorder buffer records, for each entry, the lane and profile buffer of
the result. A fault in one entry for one lane shows only when an
out-of-tolerance result of that lane and buffer sits in that entry. The
``overflow`` case puts every tag on at least one out-of-tolerance site, but
which lane and buffer take it is up to the dispatcher. The ``profiles`` case
therefore puts all of its out-of-tolerance sites on tags 7, 17 and 27, and
with the fixed timing of its run each of these tags meets nearly every pair
of lane and buffer.

A wrong buffer bit in an entry makes the collector copy and release the
lane's other buffer, so one buffer of that lane stays held from then on.
The lane buffer check therefore finds the fault once it has met a single
result, whether or not the other buffer was refilled before its copy.
Which results meet it still depends on the dispatcher.

Mutants
=======

In its default draw the sign-off mutant check catches every mutant except
the two below. Neither changes a port in a zero-delay simulation, whatever
the inputs. The sign-off's proof can't set them aside: it cuts the SRAM out
and so sees its clock pin change, and it does not settle the ingest one
within its time limit.

=================================================  ==========================================================
mutant                                             why no port shows it
=================================================  ==========================================================
clock of profile SRAM 1 inverted                   Every input of the SRAM comes from a flop, so at the
(``cdm_profile``, instance ``u_prof_1``)           falling edge it holds what the rising edge would sample,
                                                   and a commit writes the same data half a cycle early. The
                                                   read data also arrives half a cycle early, but the
                                                   readback registers take it only in the cycle after the
                                                   read, and no second read can come in that cycle, because
                                                   the configuration unit starts the next readback only
                                                   after the answer of the previous one. The half cycle is
                                                   a timing matter for the sign-off's timing checks.
``beat_q == 10'd0`` stuck at 1 in ``tile_start``   The ingest then checks that its pixel half is free at
(``cdm_ingest``)                                   every beat instead of the first beat of a tile. Only the
                                                   end of a tile in that half marks the half busy, and the
                                                   ingest and the dispatcher count tile ends in step from
                                                   the same reset, so a check at a later beat always finds
                                                   the half free.
=================================================  ==========================================================

Two mutants that survived earlier benches are now caught. The collector's
``start_copy`` stuck at 1 as the enable of the buffer to release after a
copy releases the buffer of the next result instead, which leaves lanes
with one buffer. The ``profiles`` site rate bar and the lane buffer check
catch it. A lane's buffer bit stuck at 0 in one reorder buffer entry used to
show only when the other buffer was refilled before the copy, which
depended on the dispatch timing of ``profiles``. The lane buffer check
catches it from the held buffer.
