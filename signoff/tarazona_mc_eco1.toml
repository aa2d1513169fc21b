include = [
  "signoff/tarazona_mc.limits.toml",
  "signoff/tarazona_mc.common.toml",
  "signoff/tarazona_mc.views.toml",
  "signoff/tarazona_mc_eco1.frozen.toml",
]

# The run takes the top's name, not the file's. The lock checks the locked
# limits of the run's name alone, and a pending row covers a run by its name
# or its file's name, so under a name of its own this file would escape the
# top's limits and its ir tool row. --record therefore renews the top's rows
# in runs/signoff.csv, and release 1.3's figures replace release 1.2's there.
# The make rules give its runs folders of their own, named after this file.
name = "tarazona_mc"
design = "build/eco1/tarazona_mc_eco1.json"

[files]
synth = "build/eco1/1_synth.v"
def = "build/eco1/6_final.def"
gds = "build/eco1/6_final.gds"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.count_live"]
reason = "block count live mark, a core_clk level that rises 8 cycles after a core reset ends and falls with the next, into u_cdc.u_live_sync"

# bounds from the change estimate of the ECO 1 record
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
