# Ogbomosho-CDM sign-off limits, from the specification
kind = "block"
kit = "asap7"

# ceiling on synthesized cells, twice the planned size; the plan of 50,000
# was corrected to about 150,000 at six lanes by the first synthesis
cells = 300000

[limits]
ir_drop_pct = 3

# signals up to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power assumed for the static drop
[power]
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 2.0

# core clock, 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# configuration ring clock, 100 MHz
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# site port
[[timing.port]]
name = "site_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# result port
[[timing.port]]
name = "res_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# pixel ingest at 40% of the core period, ring ports at 40% of the ring period (4 ns),
# every other port at 40% of its clock; named entries go first, since the first match binds
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# sustained site rate, as a share of LANES/16 sites per cycle
[[goal]]
figure = "bench_site_rate_pct"
min = 80

# bank read latency in core cycles, the largest over all 16 banks
[[goal]]
figure = "bench_bank_latency_max"
max = 6

# largest minus smallest bank read latency
[[goal]]
figure = "bench_bank_latency_spread"
max = 0

# outline frozen at RTL freeze: 56% start utilization, die 300.672 x 241.38 um
[[goal]]
figure = "die_area_um2"
max = 72577

# outline aspect ratio, 1:1 to 1.3:1
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.0
max = 1.3
