===========================
Ogbomosho-CDM interface
===========================

This document gives everything that is seen at the ports and through the
ring, with the timing of each transfer. Formats of the pixel beat, site
descriptor, result word, map entry and profile entry are in the
specification, section Formats.

Ports
=====

All ports except the clocks, resets, ``res_ready`` and the scan inputs are
registered at the block edge. Every output comes straight from a flop.

=======  ====================  =====  ===  ==============  ===================================
edge     port                  width  dir  clock, budget   meaning
=======  ====================  =====  ===  ==============  ===================================
west     ``pix_valid``         1      in   clk, 40%        beat offered
west     ``pix_ready``         1      out  clk, 40%        beat taken at this edge if valid
west     ``pix_last``          1      in   clk, 40%        last beat of a tile
west     ``pix_data``          128    in   clk, 40%        pixel beat
north    ``site_valid``        1      in   clk, 55%        descriptor offered
north    ``site_ready``        1      out  clk, 55%        descriptor taken if valid
north    ``site_last``         1      in   clk, 55%        last descriptor of a list
north    ``site_data``         64     in   clk, 55%        site descriptor
east     ``res_valid``         1      out  clk, 50%        result shown
east     ``res_ready``         1      in   clk, 50%        result taken at this edge if valid
east     ``res_data``          64     out  clk, 50%        result word
south    ``ring_din``          1      in   ring_clk, 4 ns  ring data from the previous slice
south    ``ring_stb_in``       1      in   ring_clk, 4 ns  ring strobe from the previous slice
south    ``ring_dout``         1      out  ring_clk, 4 ns  ring data to the next slice
south    ``ring_stb_out``      1      out  ring_clk, 4 ns  ring strobe to the next slice
south    ``dbg_grant``         1      out  clk, 40%        traced lane was granted
south    ``dbg_bank``          4      out  clk, 40%        bank of that grant
south    ``dbg_return``        1      out  clk, 40%        traced lane received a word
south    ``dbg_return_bank``   4      out  clk, 40%        bank of that word
south    ``clk``               1      in                   core clock, 1.125 GHz
south    ``rst_n``             1      in   async           core reset, active low
south    ``ring_clk``          1      in                   ring clock, 100 MHz
south    ``ring_rst_n``        1      in   async           ring reset, active low
south    ``scan_en``           1      in   clk, 40%        scan shift enable
south    ``test_mode``         1      in   static          reset synchronizer bypass
south    ``scan_in``           16     in   clk, 40%        scan chain inputs, chain 15 on ring_clk
south    ``scan_out``          16     out  clk, 40%        scan chain outputs, chain 15 on ring_clk
=======  ====================  =====  ===  ==============  ===================================

Budgets are shares of the core period in mode ``func`` and of the 10 ns
shift clock in mode ``shift``. ``ring_din`` and ``ring_stb_in`` sit at the
south-west end of the south edge and ``ring_dout`` and ``ring_stb_out`` at
the south-east end, so that slices chain side by side.

Streams
=======

A transfer happens at a rising edge of ``clk`` where valid and ready are
both high. ``pix_ready`` and ``site_ready`` come from flops and do not depend
on valid in the same cycle. A sender may hold valid low at any time, and the
ingest and loader take one transfer per cycle when they have room.

``res_valid`` stays high and ``res_data`` stable until ``res_ready`` is high
at an edge. The result output register loads the next result at that edge,
so the port can deliver one result per cycle.

``pix_ready``, ``site_ready`` and ``res_valid`` are low from the fifth
rising edge of ``clk`` after ``rst_n`` falls until the synchronized release
has passed the reset flops. Transfers can still take place at the first
four edges. Beats and descriptors taken there are dropped with the tile in
progress, and results delivered there are valid. At power-up these outputs
are unknown until that fifth edge.

After a core reset both senders must start with the first beat and the
first descriptor of a tile, and with the same tile number on both streams.
Transfers may start in the first cycle in which ready is high.

Ring
====

The ring frame is 48 bits:

=========  ============  ==========================================
bits       field         meaning
=========  ============  ==========================================
31:0       data          write data, or read data in the answer
43:32      address       register or memory address
46:44      command       0 none, 1 write, 2 read, others none
47         done          set by the slice when the command completed
=========  ============  ==========================================

The host drives ``ring_din`` and ``ring_stb_in`` on ``ring_clk``. It holds
the strobe high for 48 cycles for each slice on the ring and sends the frame
of the farthest slice first, each frame bit 0 first. The frames then stand
in the slices, and the old frames come out at the far end, bit 0 first, one
cycle of delay per slice behind the strobe. When the strobe falls each slice
executes its frame. The host waits at least 8 ``ring_clk`` cycles after the
last strobe cycle before it shifts again, and the frames that come out then
carry the answers. After ``ring_rst_n`` rises, the host waits at least 8
``ring_clk`` cycles before the first strobe cycle.

A write sets the register and the done flag. A read places the value in the
data field and sets the done flag. A frame comes back unchanged, with done
clear, when its command is none or unknown, when its done flag was already
set, when its core is in reset, when the core did not answer before the
strobe rose again, or when a map read met a clear in progress.

Registers
=========

All registers are in the core domain and are reset by the core reset.

=============  ========  =======  =====================================================  ========
address        name      access   content                                                reset
=============  ========  =======  =====================================================  ========
0x000          THRESH    RW       7:0 threshold fraction ``f`` (``f``/256)               0x80
0x001          SCALE     RW       15:0 pixel scale, unsigned 8.8                         0x0100
0x002          TRACE     RW       2:0 traced lane for the debug ports. Values 6 and 7    0
                                  (at or above ``LANES``) trace no lane, and the four
                                  debug outputs stay low.
0x003          STATUS    R, W1C   0 pixel error, 1 site error, 2 clear in progress,      0
                                  14:8 profile count, 23:16 tile count
0x004          CLEAR     W        any write starts a map clear, reads as 0               0
0x005          CONFIG    R        3:0 ``LANES``                                          LANES
0x400-0x7FF    PROFILE   R        address bit 9 image (0 captured, 1 reference),
                                  bits 8:3 entry, bits 2:0 word (32 bits, word 0 low)
0x800-0xFFF    MAP       R        address bit 10 orientation, bits 9:2 field,
                                  bits 1:0 word (32 bits, word 0 low)
=============  ========  =======  =====================================================  ========

Register bits that are not listed read as 0 and ignore writes. Writes to
read-only addresses and reads of unlisted addresses complete with done and
have no effect (reads return 0). Writing 1 to STATUS bit 0 or 1 clears that
sticky bit. The tile count in STATUS is the number of tile pairs since the
core reset, modulo 256. It advances when the dispatcher starts or drops pair
``n``. That is after both pixel tile ``n`` and list ``n`` have ended, and can
be later while the previous pair is still being handed out.

Reading word 0 of a map entry or a profile entry reads the SRAM and latches
the whole entry. Map readback and profile readback have a latch each, and
the profile latch serves both images, so words 1 to 7 come from the entry
and image whose word 0 was read last. Words 1 to 3 of a map entry come from
the map latch. The host therefore reads word 0 first. For example, after a
read of word 0 of reference entry 5 (address 0x628), a read of word 2 of
captured entry 5 (address 0x42A) returns word 2 of the reference entry.

Where requests meet
===================

============================================================  ==================================================================
requests                                                      outcome
============================================================  ==================================================================
image write and lane read at one bank                         the write goes first, the read is granted in a later cycle
two lanes needing one bank                                    one is granted by the rotating diagonal order, the order is free
two statistics updates to one entry back to back              both count, the second reads the first's update (forwarding)
map readback and live results                                 the readback shows the entry after some whole number of results
map clear and live results                                    the clear falls between two retirements (specification, section Statistics)
map read during a clear                                       returns with done clear
profile readback and a profile commit                         both complete, the readback one cycle later
65th out-of-tolerance site since a clear                      retires with ``profile_stored`` clear, no profile is written
ring command to a core in reset                               not executed, passes with done clear
pixel tile or site list that ends badly                       the pair with that tile number is dropped, later tiles are paired as normal
write of THRESH or SCALE during traffic                       each site uses the old or the new value of each register, and every
                                                              site of a tile whose pixels and list both end after the write's
                                                              answer uses the new values
write of 1 to STATUS bit 0 or 1 in the cycle of a new error   the error has priority, the bit stays set
============================================================  ==================================================================
