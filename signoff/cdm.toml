include = ["signoff/cdm.limits.toml", "signoff/cdm_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/cdm/1_synth.v"
odb = "build/cdm/6_final.odb"
gds = "build/cdm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdm_shift.sdc"]

# image banks and site memories
[[macro]]
name = "fakeram_256x64"

# statistics maps
[[macro]]
name = "fakeram_256x128"

# profile store; the kit ships an empty stub for this one
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and the RTL ties scan_out low"

# an extra return register at one bank must show in the latency run
[[fault]]
patch = "tests/faults/extra_return_register.patch"
fails = "bench:run/test=latency"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cmd_req"]
reason = "command request into the core domain, two stages in the configuration unit"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cmd_frame"]
reason = "command frame, loaded with the request and held while it is high; the core reads it only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.cmd_ack"]
reason = "acknowledge into the ring domain, two stages in the ring interface"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.ans_data", "u_cfg.ans_ok"]
reason = "answer, held while the acknowledge is high; the ring loads it only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own domain's synchronizer with asynchronous assertion and synchronous release"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift mode the resets are held inactive and test_mode bypasses the synchronizers, so the pins reach the domains through the bypass mux"

# reserved bits of the result word
[[allow]]
what = "constant_output"
names = ["res_data[62]", "res_data[63]"]
reason = "bits 63:62 of the result word are reserved and always 0 (specification, section Formats, Result word)"

# hand-off views, committed from make views on the final database
[[rebuilt]]
committed = "views/cdm.lef"
built = "build/cdm/views/cdm.lef"

[[rebuilt]]
committed = "views/cdm_SS.lib"
built = "build/cdm/views/cdm_SS.lib"

[[rebuilt]]
committed = "views/cdm_TT.lib"
built = "build/cdm/views/cdm_TT.lib"

[[rebuilt]]
committed = "views/cdm_FF.lib"
built = "build/cdm/views/cdm_FF.lib"
