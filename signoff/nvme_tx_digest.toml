include = "signoff/nvme_tx_digest.limits.toml"
design = "design.json"

[files]
synth = "build/synth/nvme_tx_digest.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Drop is measured from the block's M9 supply pins, in the main mode
[power]
mode = "func"

# The chains are stitched in the layout, which rewires scan_in and scan_out
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[macro]]
name = "fakeram_256x64"

# Functional mode first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
