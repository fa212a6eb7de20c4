include = "signoff/nvme_tx_digest.limits.toml"
design = "design.json"

[files]
synth = "build/synth/nvme_tx_digest.v"

[[macro]]
name = "fakeram_256x64"

# Functional mode first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
