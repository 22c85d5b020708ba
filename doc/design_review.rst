===================================
Ogbomosho-CDM design review record
===================================

The plan was reviewed against the requirements before design work, by
readers who worked concrete cases through it. A second reading of the plan
found four more cases. Each finding below changed the specification, and
each has a test or run that shows it. Test names are the testbench runs of
the test plan (``+test=NAME``).

Findings of the first review
============================

====  ========  ===================================================  ===================================================  ===========================================
item  severity  failing case                                         fix                                                  covered by
====  ========  ===================================================  ===================================================  ===========================================
R1    high      Two profile buffers held for 16 fetch, 6 latency,    Min and max are kept while the buffer fills, the     Model site rate (runs/model-site-rate),
                16 measurement and 2 retire cycles give 2 sites per  measurement ends 9 cycles after the last word,       ``conflict_free``, ``workload`` figure
                40 cycles per lane, 80% of LANES/16 before any       the lane applies scale and tolerance itself and      ``site_rate_pct``
                conflict.                                            frees the buffer at once.
R2    high      A registered ``res_ready`` loses a result when       ``res_ready`` is the one unregistered input and      ``backpressure``
                ready falls and repeats one when it rises.           drives the result register's load enable.
R3    high      A lane whose clock is gated while idle misses the    The clock gate's enable includes the hand-over,      ``reset_core``, four-state reset run
                synchronous reset and the first edge of a new site.  the copy-out and release strobes and the reset.
R4    high      A command sent to a core in reset runs later on a    The core acts on a rising edge of its synchronized   ``ring_core_reset``
                moving frame and corrupts passing frames.            request only, with the edge flop reset to 1. The
                                                                     ring side withdraws when the strobe rises.
R5    high      After a core reset alone the pixel and site          ``pix_last`` marks tile ends, both senders restart   ``reset_core``, ``errors``
                streams lose tile alignment for good.                at a tile start, counts are checked against the
                                                                     markers with a sticky error.
R6    medium    A request vector one cycle stale grants a bank       The allocator keeps each lane's still-needed         ``conflict_free``
                twice and halves a lane's fetch rate.                vector and clears bits with its own grants.
R7    medium    The latency figures could not fail and could not     Each bank's index travels with its data, and         ``latency``, project fault
                be tied to a bank.                                   ``dbg_return_bank`` shows it.                        ``extra_return_register``
R8    medium    A map readback of four words is torn by updates      Reading word 0 latches the whole entry.              ``ring``
                between the reads.
R9    medium    Five macros in the west column do not fit the        Site SRAMs sit inboard above the north bank pairs,   floorplan stage, CI floorplan check
                core height.                                         four banks a side column.
====  ========  ===================================================  ===================================================  ===========================================

Cases of the second reading
===========================

====  ========  ===================================================  ===================================================  ===========================================
item  severity  failing case                                         fix                                                  covered by
====  ========  ===================================================  ===================================================  ===========================================
S1    high      A pixel tile that ends early is discarded with the   A tile or list that ends badly keeps its place in    ``errors``
                next tile, so every later list is paired with the    its stream. An early marker ends its own tile, and
                wrong image and no result shows it.                  the pair with that tile number is dropped whole.
S2    high      A map clear during traffic is undone by an update    A clear waits until every result that read its       ``clear``
                that read its entry before the sweep and writes it   entry has written it, and takes no result until the
                after.                                               sweep ends.
S3    high      An asynchronously asserted reset reaches thousands   The synchronizer output passes two ordinary flops    timing run (reset paths timed as data),
                of synchronous-reset flops at untimed moments, so a  and a copy register for each unit, bank and lane,    ``reset_core``, four-state check
                result port can show a half-reset word.              and only the copies reset the logic, so assertion
                                                                     is timed like release.
S4    high      A lane that frees an out-of-tolerance buffer         Every out-of-tolerance site holds its buffer until   ``overflow``
                because the store looked full, or keeps one that is  it retires, and the collector alone decides to copy
                never copied, deadlocks or copies the wrong          or skip, and releases it in both cases.
                samples.
====  ========  ===================================================  ===================================================  ===========================================

Checked and found within budget
===============================

The first review also recomputed the bank skew mapping and addresses,
one-deep statistics forwarding, the cost of ingest priority, the ping-pong
steady state, the area and outline at 56%, pins per edge, port budgets with
edge registers, stages A, M and W, and the statistics loop, and found them
within budget. IR drop and the SLVT share could not be judged before
synthesis and a bump pitch.
