=============================
Ogbomosho-CDM specification
=============================

Ogbomosho-CDM is the critical-dimension map extractor of one sensor swath
slice. It takes a stream of captured and reference pixels, finds the gauge
sites that the recipe lists for each tile, measures the linewidth at each
site in ``LANES`` measurement lanes, reports one result per site in site order
and keeps per-field statistics. The ASIC carries eight copies of the block,
so every square micron counts eight times.

The block is flat, in ASAP7, on a 1.125 GHz core clock ``clk`` (888.9 ps)
and a 100 MHz configuration ring clock ``ring_clk``. The sizing parameter
``LANES`` in the package ``cdm_pkg`` is 6 (see Sizing below).

Normal operation
================

The pixel sender streams tiles of 128 x 64 pixels at up to one 128-bit beat
per cycle. The ingest writes each beat into the sixteen image banks. The
recipe sequencer sends one site list per tile. The site loader stores it in
the two site SRAMs of the tile's half. Once a tile's pixels and its list
have both arrived, the dispatcher reads the descriptors in list order and
hands each one to a lane with a sequence tag. A lane fetches the sixteen
bank words of its site through the bank allocator and the read crossbar,
builds the captured and reference profiles, measures them and writes a
result into the collector's reorder buffer. The collector retires results
in tag order to the result port and the statistics unit, and copies the
profiles of out-of-tolerance sites into the profile store.

With no bank conflicts and every site within tolerance a lane measures one
site every 16 cycles, so ``LANES`` lanes give ``LANES``/16 sites per cycle
(0.375 at 6 lanes, 422 Msites/s). A tile of 512 sites then takes about 1365
cycles, longer than its 1024 pixel beats, so at full pixel rate the pixel
sender is held back and every lane stays busy. An out-of-tolerance site
keeps its lane's buffer until it retires, or until its profile copy ends,
and no result retires during a profile copy. The rate therefore falls as
the share of such sites grows.

The block must sustain at least 80% of ``LANES``/16 on the testbench
workload (case ``workload``), in which 48 of the 4096 sites (1.2%, 6 in
every tile of 512) are out of tolerance.

Units
=====

======================  =============================================================
module                  job
======================  =============================================================
``cdm``                 top: port registers, clock gates, traced-lane debug ports
``cdm_ingest``          pixel port, skid buffer, beat count, two bank writes per beat
``cdm_site_load``       site port, skid buffer, list count, the four site SRAMs
``cdm_dispatch``        tile pairing and half ownership, descriptor reads, hand-over
``cdm_bank_alloc``      one-cycle matching of lane requests to free banks
``cdm_bank``            address select, write override, SRAM, return register (x16)
``cdm_xbar``            crossbar input registers, 16-to-1 select per lane
``cdm_lane``            fetch, profile build, edge location, CD, bias, tolerance
``cdm_collect``         reorder buffer, result port, profile copy-out
``cdm_stats``           map SRAMs, read-modify-write, clear sweep, map readback
``cdm_profile``         staging register, profile SRAMs, profile readback
``cdm_ring``            ring frame and handshake (``ring_clk`` domain)
``cdm_cfg``             configuration registers and command execution (``clk``)
``cdm_sram_256x64``     wrapper of ``fakeram_256x64`` (x20)
``cdm_sram_256x128``    wrapper of ``fakeram_256x128`` (x2)
``cdm_sram_64x256``     wrapper of ``fakeram7_64x256`` (x2)
``cdm_clock_gate``      wrapper of the ICG cell (one per lane)
``cdm_sync``            two-flop synchronizer
``cdm_reset_sync``      reset synchronizer with timed assertion and test bypass
======================  =============================================================

Formats
=======

Pixel beat
----------

A beat carries a patch of 4 columns by 2 rows of both images. Bits 63:0 hold
the captured patch and bits 127:64 the reference patch. Within each half,
row 0 comes first and column 0 is the low byte, so captured pixel (column
``c``, row ``r``) is at bits ``8*(4*r + c) + 7 : 8*(4*r + c)``.

A tile is 128 columns by 64 rows, sent in raster order of row pairs, so it
takes exactly 1024 beats and ``pix_last`` marks beat 1023. We count 2 x 2
pixel blocks with ``bx`` from 0 to 63 and ``by`` from 0 to 31. Beat ``n``
carries blocks ``bx = 2m`` and ``bx = 2m + 1`` of block row ``by = n / 32``,
where ``m = n mod 32``.

Bank word
---------

A bank word holds one 2 x 2 block of both images:

=========  ===============================================
bits       content
=========  ===============================================
7:0        captured (x0, y0)
15:8       captured (x1, y0)
23:16      captured (x0, y1)
31:24      captured (x1, y1)
63:32      reference, in the same order
=========  ===============================================

Block (``bx``, ``by``) of tile half ``h`` lives in bank ``(bx + by) mod 16``
at address ``{h, by[4:0], bx[5:4]}``. With this skew the 16 blocks of any
horizontal or vertical run of 16 blocks fall in 16 different banks, and the
two words of a beat always go to two different banks. Both words of a beat
share one address, because ``2m`` and ``2m + 1`` agree in bits 5:4.

Site descriptor
---------------

=========  =========  ===================================================
bits       field      meaning
=========  =========  ===================================================
5:0        bx         profile origin, block column
10:6       by         profile origin, block row
11         orient     0: the profile runs along x, 1: along y
19:12      field      statistics entry
35:20      nominal    nominal CD in result units
47:36      tolerance  allowed deviation in result units
48         null       the descriptor carries no site
63:49      reserved   written as 0, ignored
=========  =========  ===================================================

``site_last`` marks the last descriptor of a list. A null descriptor is not
stored and takes no site index, so a list of one null descriptor with
``site_last`` is an empty list. The profile window covers blocks ``bx`` to
``bx + 15`` (orient 0) or ``by`` to ``by + 15`` (orient 1). A window that
leaves the tile (``bx > 48`` or ``by > 16``) is reported with the window
error flag and is not fetched.

Result word
-----------

=========  ==============  ===================================================
bits       field           meaning
=========  ==============  ===================================================
8:0        site            position of the site in its list, from 0
16:9       tile            tile number since the core reset, modulo 256
24:17      field           from the descriptor
25         orient          from the descriptor
41:26      cd              captured CD in result units, unsigned
57:42      bias            captured minus reference CD, signed
58         out_of_tol      ``|cd - nominal| > tolerance``
59         no_edge         an edge was not found
60         window_error    the window leaves the tile
61         profile_stored  the profiles were copied to the profile store
63:62      reserved        0
=========  ==============  ===================================================

A window-error site has ``no_edge`` clear. A site with ``no_edge`` or
``window_error`` reports ``cd = 0``, ``bias = 0`` and ``out_of_tol = 0``,
and does not update the maps. Every other site is a measured site.

Map entry
---------

Each map SRAM (one per orientation) holds 256 entries of 128 bits, indexed
by field:

=========  ========  ===================================================
bits       name      update by a measured site with bias ``b``
=========  ========  ===================================================
15:0       count     ``count + 1``, saturating at 65535
47:16      sum       ``sum + b``, modulo 2^32 (two's complement)
95:48      sumsq     ``sumsq + b*b``, modulo 2^48
111:96     min       ``b`` if the old count is 0, else the signed minimum
127:112    max       ``b`` if the old count is 0, else the signed maximum
=========  ========  ===================================================

A cleared entry is all zeros.

Profile entry
-------------

Profile SRAM 0 holds captured profiles and SRAM 1 reference profiles, 64
entries of 256 bits each. Sample ``k`` (0 to 31) of a profile is at bits
``8k + 7 : 8k``. Entry ``e`` holds the ``e``-th out-of-tolerance site
retired since the last map clear.

Measurement
===========

Profiles
--------

Word ``w`` (0 to 15) of a site is block ``(bx + w, by)`` for orient 0 and
``(bx, by + w)`` for orient 1. It lives in bank ``j = (bx + by + w) mod 16``,
so a lane that receives a word from bank ``j`` places it at
``w = (j - bx - by) mod 16``. The bank forms the address itself:
``{h, by, (bx + w)[5:4]}`` for orient 0 and ``{h, by + w, bx[5:4]}`` for
orient 1.

Each word gives samples ``2w`` and ``2w + 1`` of both images, each the
rounded mean of the block's two lines across the profile. With the bytes
``p0`` to ``p3`` of one image in the order of the bank word:

=======  ========================  ========================
orient   sample ``2w``             sample ``2w + 1``
=======  ========================  ========================
0        ``(p0 + p2 + 1) >> 1``    ``(p1 + p3 + 1) >> 1``
1        ``(p0 + p1 + 1) >> 1``    ``(p2 + p3 + 1) >> 1``
=======  ========================  ========================

Thresholds and crossings
------------------------

For each image (``s`` is its profile) the lane keeps the minimum and maximum
while the buffer fills. With the 8-bit threshold fraction ``f`` the
threshold, scaled by 256, is ``t = 256*min + f*(max - min)``. Sample ``k``
is above the threshold when ``256*s[k] >= t``. Segment ``i`` (0 to 30) joins
samples ``i`` and ``i + 1``. It rises when ``s[i]`` is not above and
``s[i+1]`` is, and falls when ``s[i]`` is above and ``s[i+1]`` is not. A
flat profile (``max = min``) has every sample above and no crossing.

Edges
-----

The reference left edge is the highest rising or falling segment ``iL`` in
0 to 15, and the reference right edge the lowest ``iR`` in 16 to 30. The
captured left edge is the segment in ``max(0, iL - 4)`` to
``min(15, iL + 4)`` that crosses in the same direction as the reference
left edge and lies nearest to ``iL``, the lower one on a tie. The captured
right edge is found alike in ``max(16, iR - 4)`` to ``min(30, iR + 4)``
around ``iR``. If any of the four is missing the site is reported with
``no_edge``.

Interpolation
-------------

An edge on segment ``i`` with samples ``a = s[i]`` and ``b = s[i+1]`` lies
at ``P = 64*i + q`` in 1/64 pixel, where

* rising: ``q = floor((t - 256*a) / (4*(b - a)))``, from 0 to 64
* falling: ``q = floor((256*a - t) / (4*(a - b)))``, from 0 to 63

Because ``floor(n / 4d) = floor(floor(n / 4) / d)``, a 7-step restoring
division of a 14-bit numerator by the 8-bit difference gives ``q``.

CD, bias and tolerance
----------------------

The raw CDs are ``Pc_right - Pc_left`` (captured) and ``Pr_right - Pr_left``
(reference), both from 0 to 1984 because the left edges lie at or below
1024 and the right edges at or above it. The raw bias is the captured minus
the reference raw CD. With the pixel scale ``g`` (unsigned 8.8):

* ``cd = min(65535, (cd_raw * g) >> 8)``
* ``bias = clamp((bias_raw * g) >>> 8, -32768, 32767)``, where ``>>>`` is
  the arithmetic shift, so the bias rounds towards minus infinity

``out_of_tol`` is ``|cd - nominal| > tolerance`` on the full 17-bit
difference.

Tiles
=====

The image banks and the site SRAMs each hold two tile halves. Pixel tile
``n`` goes to pixel half ``n mod 2`` and site list ``n`` to site half
``n mod 2``, and the dispatcher pairs pixel tile ``n`` with list ``n``.

The ingest counts beats. A tile ends at the beat that carries ``pix_last``.
If that is beat 1023 the tile is good. An early marker ends its own tile,
which is then bad. A tile whose beat 1023 carries no marker is bad, and the
ingest discards its following beats up to and including the next marker,
which ends it. The loader does the same for lists: a list ends at
``site_last`` and is bad if it has more than 512 stored descriptors, in which
case the loader stores none after the 512th and discards up to the marker.
A bad tile or list sets its sticky error bit in the status register and
keeps its place in its stream. When pixel tile ``n`` and list ``n`` have
both ended, and either is bad, the dispatcher drops the pair without
measuring it and frees both halves. Only that tile number is lost, and no
result carries it.

The ingest may start a tile in a pixel half only when that half is free. A
pixel half becomes busy at the first beat written to it, and free again
once the tile that used it has been dropped, or every one of its sites has
been handed to a lane and every lane has received all sixteen words of each
of its sites of that half. A site half becomes free once its pair has been
dropped or its last descriptor has been read. Each stream can therefore run
one tile ahead of the measurement. Tile numbers count pairs since the core
reset, dropped ones included.

Bank reads
==========

Pipeline
--------

Every bank read takes six cycles from the grant to data in the lane's input
register, at every bank:

=====  =====================================================  ========================  ======
cycle  stage                                                  register at its end       place
=====  =====================================================  ========================  ======
0      G: allocate                                            grant                     centre
1      A: select the lane's origin, form the address          SRAM input                bank
2      M: SRAM read                                           bank return register      bank
3      W: wire to the centre                                  crossbar input register   centre
4      X: 16-to-1 select by the delayed grant                 crossbar output register  centre
5      L: wire to the lane                                    lane input register       lane
=====  =====================================================  ========================  ======

Only the granted lane's 13-bit origin ``{h, orient, by, bx}`` crosses from
the centre to a bank. Each bank returns its 4-bit index beside the data, and
the index travels through W, X and L, so the lane places each word by the
bank it came from.

Allocation
----------

The allocator keeps, for each lane, a 16-bit vector of the banks that the
lane still needs and the origin of its site. A lane asks for a new site by
holding ``fetch_req`` with the origin. The allocator takes it in the cycle
in which the lane's vector is empty, or in the cycle of the lane's last
grant of the current site, so a lane can take one word in every cycle,
across sites too. ``fetch_ack`` is registered, so the lane sees it one cycle
later and holds ``fetch_req`` until then. The vector is full in that cycle,
so the request is not taken twice, and the allocator reads the origin in
that cycle. The vector is loaded with all ones and each grant clears its own
bit, so no request is a cycle stale.

The first plan gave ``fetch_ack`` straight from the diagonal search. After
placement that path, with its wire to each lane, missed the slow corner by
550 ps.

In each cycle the allocator matches lanes to banks as follows. The banks
that the ingest writes in the next cycle are masked. A 4-bit priority
counter ``p`` advances by one in every cycle. The 16 wrapped diagonals are
visited in the order ``d = p, p + 1, ..., p + 15`` (modulo 16). On diagonal
``d``, lane ``i`` is granted bank ``(i + d) mod 16`` if it still needs that
bank, the bank is not masked and not yet granted in this cycle, and the
lane has no grant yet in this cycle. Every lane and bank on one diagonal are
distinct, so each diagonal is one step of parallel logic. The result is a
maximal matching: no lane is left without a grant while a bank that it needs
is free. The rotating start gives every lane and bank the first diagonal
once in 16 cycles.

Writes
------

A pixel beat writes two banks at one address. The ingest passes the first
bank of each beat to the allocator two cycles ahead of the write, and the
allocator registers the mask of the two banks, rotated by the priority, one
cycle ahead. It grants none of them in that cycle, so an image write never
meets a lane read at a bank.

Debug ports
-----------

The traced lane (register ``TRACE``) drives ``dbg_grant`` and ``dbg_bank``
two cycles after each of its grants, from the allocator's grant register.
``dbg_return`` and ``dbg_return_bank`` rise two cycles after the traced
lane's input register first holds a word, with that word's bank index. The
latency of a bank is the distance between its grant and its return on these
ports, which is 6 cycles for every bank. An extra register in one bank's
return path shows as 7 at that bank.

The first plan showed the grant one cycle after the grant cycle, straight
from the diagonal search. After placement that path missed the slow corner
by 340 ps, so both sides now carry one more register.

Lanes
=====

A lane has a next-descriptor register and two profile buffers of 32 captured
and 32 reference samples. The dispatcher hands a descriptor to a lane whose
next-descriptor register is empty. The lane starts a site when it has a
free buffer and the allocator has taken its previous site. A window error
site takes no buffer: its result is written as soon as the site reaches the
head of the lane. Words arrive in the order of their grants, so the lane
fills one buffer with sixteen words and then the next.

While a buffer fills the lane keeps each image's minimum and maximum. The
tolerance verdict is ready 9 cycles after the last word and frees or holds
the buffer. CD and bias reach the lane's result register one cycle later. A
buffer is then busy for 16 fetch cycles, 6 of latency, 9 of measurement and
one of release, 32 in all, so two buffers still sustain one site every 16
cycles as long as a freed buffer is claimed in the cycle of the other
buffer's last grant.

The first plan gave the measurement 8 cycles. After placement its captured
edge division and its tolerance test missed the slow corner by up to 300 ps,
so we gave it a ninth stage. A buffer whose site is within tolerance is
claimed again in the cycle its measurement ends, so the turnaround stays at
32 cycles and the testbench's workload rate barely moved (97.43% of
LANES/16, against 97.46% with 8 stages). The cycle model, which claims a
buffer one cycle after its release, puts the cost at 3 points (94.7%
against 97.6% at 6 lanes with full ingest).

After the next placement the carry resolution of CD and bias still missed
by up to 390 ps, so they take a tenth stage. It lies outside the buffer
turnaround, and the tolerance bounds are computed once per buffer at the
site's start, so the turnaround stays at 32 cycles.

The lane writes the result to the collector with the site's tag. A measured
site within tolerance frees its buffer at once. An out-of-tolerance site
keeps its buffer until the collector releases it, whether or not the
profile store is full, because only the collector knows at retirement
whether the profile is copied.

Collector
=========

The reorder buffer has 32 entries, indexed by the 5-bit tag, which covers
three sites in flight per lane. The dispatcher issues tags in order and
never more than 32 unretired. The collector registers each hand-over with a
decoded write enable before the site table takes it. The oldest result that
has arrived is read into a retire register. It retires from there when the
skid entry of the two-entry result buffer is empty and, for a measured site,
the statistics unit can take it. A retired result loads the result output
register when that register is free or being read (``res_valid`` low or
``res_ready`` high), and otherwise waits in the skid entry.

At the retirement of an out-of-tolerance site the collector reads the
profile count. Below 64 it sets ``profile_stored`` in the result, copies the
lane's buffer over a 64-bit bus in 8 cycles (captured samples 0 to 31 as
words 0 to 3, then the reference as words 4 to 7, 8 samples a word, low
sample in the low byte) into the staging register, commits the entry at the
count and releases the buffer. At 64 it releases the buffer without a copy.
No result retires while a copy is in progress. Each lane has its own buffer
and word select, and the words are registered in the collector before the
select over lanes, so the commit comes 11 cycles after the retirement.

``res_ready`` is the one input without a port register. It drives only the
load enables of the result output register and of the skid entry, so that a
result is neither lost nor repeated. With a port register the output
register would learn of a transfer a cycle late and could not send one
result in every cycle.

Statistics
==========

Each map SRAM alternates read and write slots. A measured site reads its
entry in a read slot, the read data is registered, the next cycle computes
the update into the update register, and the following write slot stores it.
The unit therefore takes one result every two cycles. A result whose entry
is still in the update register takes its old value from that register
instead of the SRAM.

A map clear waits until every result that has read its entry has written it
back, and meanwhile takes no new result. It then resets the profile count
and writes zeros to all 256 entries of both SRAMs, one entry a cycle, and
only then takes results again. A clear therefore falls between two
retirements: results retired before it are lost with the maps, results
retired after it count from zero.

A map readback of word 0 reads the entry in the next read slot, ahead of any
waiting result, and latches all 128 bits. Words 1 to 3 come from the latch,
so a readback during traffic shows one consistent state of the entry. A map
read during a clear returns without ``done``.

Profile store
=============

The staging register collects 8 words and the commit writes both SRAMs at
the entry given by the count, which then advances up to 64. A readback of
word 0 of an entry reads that SRAM and latches its 256 bits in the one
readback latch that both images share, and words 1 to 7 come from that
latch (interface, section Registers). A readback waits one cycle when it
meets a commit.

Configuration ring
==================

Each slice holds a 48-bit frame: command code in bits 46:44, done flag in
bit 47, address in 43:32 and data in 31:0. ``ring_din`` and ``ring_stb_in``
are registered, and in each ``ring_clk`` cycle in which the registered
strobe is high the frame shifts right by one, taking the registered data in
at bit 47. ``ring_dout`` is bit 0 of the frame and ``ring_stb_out`` is the
registered strobe, so the ring is a chain of 48-bit shift registers and the
host sends the frame for the farthest slice first, bit 0 first.

When the registered strobe falls the slice executes a frame whose command
is write (1) or read (2) and whose done flag is clear. Any other frame
passes unchanged. The ring side raises a request to the core, holding the
frame stable. The core acts on a rising edge of its synchronized request
only. The flop that detects the edge resets to 1, so a request that is
already high when a core reset ends is ignored. The core answers with an
acknowledge that carries a 32-bit read value and a status. The ring side
then sets the done flag, and for a read places the value in the data field,
unless the strobe is high. The host must leave at least 8 ``ring_clk``
cycles between the strobe's fall and its next rise.

The ring side withdraws an unanswered request when the strobe rises again,
and never loads an answer while the strobe is high. It raises no new request
while the core's acknowledge is still high. A command to a slice whose core
is in reset is therefore never executed and passes with done clear.

Registers
---------

The register map, addresses and reset values are given in the interface
document, section Registers. Map and profile readback use the address
ranges there.

Clock domains and resets
========================

==============  ===========================  ===========================================
domain          clock                        reset
==============  ===========================  ===========================================
core            ``clk``                      ``rst_n``, asynchronous, active low
ring            ``ring_clk``                 ``ring_rst_n``, asynchronous, active low
==============  ===========================  ===========================================

Each reset input has its own synchronizer, with asynchronous assertion and
synchronous release, bypassed by ``test_mode``. The synchronizer's output
passes through two ordinary flops on the same clock. In the core domain a
third register, one copy for each unit, each bank and each lane, follows
them and is placed near its flops, so no single reset net spans the die.
Only these outputs reset the domain's logic, synchronously. Assertion is
therefore timed like release, and no register sees a reset edge that static
timing does not cover. All other flops use synchronous reset, because the
kit's scan flop has no asynchronous reset.

A core reset alone clears all core state and the configuration registers,
drops any tile in progress, and holds ``pix_ready``, ``site_ready`` and
``res_valid`` low from the fifth rising edge of ``clk`` after ``rst_n``
falls (interface, section Streams). Both senders must restart at the first
beat and first descriptor of a tile afterwards, and with the same tile on
both streams. The ring keeps shifting through the slice, and a command to
it passes with done clear.

A ring reset alone clears the frame and the ring side of the handshake. The
core completes a command that it had already taken, and its answer is
dropped. SRAM contents survive both resets, so the maps must be cleared
before use.

The command and answer cross by a four-phase request and acknowledge
through two-flop synchronizers. The frame is held stable while the request
is high and the answer while the acknowledge is high. The core clock must
be at least four times the ring clock.

Scan and clock gating
=====================

Scan is inserted after placement. Chains 0 to 14 hold core flops and chain
15 the ring flops, so no chain mixes clocks. The asynchronous-reset flops of
the reset synchronizers are left out of the chains. ``scan_en`` drives the
test enable of every clock gate, and ``test_mode`` bypasses the reset
synchronizers. In the RTL ``scan_out`` is tied low.

Each lane's clock passes through its own clock gate. The enable is the
lane's busy state, the dispatcher's hand-over to it, the collector's
copy-out or release to it, or the core reset, all formed by flops outside
the gated clock, so an idle lane still sees the reset and the first edge of
a new site.

Sizing
======

The plan estimated 50,000 cells with ``LANES`` = 8, and allowed 6 to 8
lanes after the first synthesis. The first synthesis came out far larger
(run record *Sizing run: setting LANES*):

==========================  ===========  ===========
unit                        cells        share at 6
==========================  ===========  ===========
one lane                    12,400       6 x 12,400
collector                   14,700
crossbar                    8,800
allocator                   4,200
16 banks                    6,300
the rest                    10,800
==========================  ===========  ===========

That is about 144,000 cells at 8 lanes and 119,000 at 6 in the unit-level
synthesis, and 142,207 cells at 6 lanes in the project's own synthesis. No
setting comes near 50,000, so ``LANES`` is 6, the nearest. The lanes
dominate because each holds two profile buffers of 512 bits and a
measurement pipeline. The collector was then narrowed (its reorder buffer
keeps only CD, bias and flags), which brought the project's synthesis to
133,996 cells.

RTL freeze and outline
======================

The RTL is frozen at commit 8071f69 (``LANES`` = 6). Later changes need a
reason from a report, a review finding or a failing test, and are listed
here with it.

The outline follows from the frozen RTL's synthesis at the slow corner,
mapped for 700 ps with LVT cells (the flow's synthesis report):

==================================  ==============
quantity                            value
==================================  ==============
standard cells                      151,379
cell area                           19,302.1 um2
macro area (24 SRAMs)               19,966.0 um2
total                               39,268.1 um2
core area at 56%                    70,121.6 um2
core at aspect 1.25                 296.06 x 236.85 um
core on the grid                    296.352 x 237.06 um
start utilization on the grid       55.9%
die (core and 2.16 um margin)       300.672 x 241.38 um
==================================  ==============

The planned size of 50,000 cells was corrected by the first synthesis to
about 150,000 at six lanes (run record "Sizing run: setting LANES"), and
the specification's ceiling on synthesized cells is twice that, 300,000. The
frozen die, 300.672 x 241.38 um (72,577 um2, aspect 1.25), is the
specification's ceiling on die area.

The core is rounded up to the placement grid (0.432 um across, 8 rows of
0.27 um up), which moves the utilization by less than a tenth of a point.
An aspect of 1.25 lies inside the allowed 1:1 to 1.3:1 and keeps the bank
ring of the first floorplan, which had the same aspect. The floorplan check
fails when the synthesized cells and macros fill less than 55.5% or more
than 56.5% of the core.

Timing budget
=============

The usable cycle is 888.9 ps less 27 ps of setup uncertainty and the 5%
derate, about 820 ps. The SRAM views are typical-only and carry a 10%
derate, so figures that rest on them are estimates. An SRAM read costs
about 240 ps and its setup 55 ps.

==========  =======================================================  =========
path        content                                                  estimate
==========  =======================================================  =========
G           priority rotate, 16 diagonal steps, grant register       700 ps
A           origin mux, wire to the bank, address adder, SRAM setup  450 ps
M           SRAM clock to output, return register                    300 ps
W           up to 150 um of buffered wire to the centre              260 ps
stats loop  registered read, 32-bit add and min/max                  one cycle
==========  =======================================================  =========

Stage W is the risk: the farthest bank's 64 wires and about a thousand other
return wires converge on the crossbar at once, and the fixed latency means
distance cannot be pipelined away.

In the statistics update the carry into the top 16 bits of the sum of
squares is added as the word leaves the update register, so the loop holds a
32-bit add.
