# Release 1.2: the ring node ECO on release 1.0's routed database. The RTL and the bench
# are the patched copy that make builds from eco/, and the limits are release 1.0's.
include = ["signoff/nvme_tx_digest.limits.toml", "signoff/nvme_tx_digest_eco_design.toml", "signoff/nvme_tx_digest_eco_frozen.toml"]

[files]
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# Against release 1.0's routed database, as make rebuilds it. The cells that the ECO
# removed are listed in signoff/nvme_tx_digest_eco_frozen.toml, which the ECO stage
# writes again on every run and which must equal the committed copy.
[[rebuilt]]
committed = "signoff/nvme_tx_digest_eco_frozen.toml"
built = "build/eco/flow/frozen_except.toml"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Size of the ECO: the ring link's logic and the ring server's cones that read its
# reset handshake are about 1,100 cells, so a change that reaches beyond them shows
# here. No cell of release 1.0 may move or change size.
[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "cells_removed"
max = 1300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Release 1.1's ECO rerouted 2,192 nets as sign-off counts them for 878 added cells;
# at that ratio this one reroutes about 2,750.
[[goal]]
figure = "nets_rerouted"
max = 3500
