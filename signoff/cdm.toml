include = "signoff/cdm.limits.toml"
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
