include = [
  "signoff/tarazona_mc.limits.toml",
  "signoff/tarazona_mc.common.toml",
  "signoff/tarazona_mc.views.toml",
  "signoff/tarazona_mc_eco2.frozen.toml",
]

# Under the top's name, as ECO 1's configuration, so that the locked limits
# and the ir tool row apply; the make rules give its runs folders of their own.
name = "tarazona_mc"
design = "build/eco1/tarazona_mc_eco1.json"

[files]
synth = "build/eco1/1_synth.v"
def = "build/eco2/6_final.def"
gds = "build/eco2/6_final.gds"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.count_live"]
reason = "block count live mark, a core_clk level that rises 8 cycles after a core reset ends and falls with the next, into u_cdc.u_live_sync"

# a metal-only change; the bound on rerouted nets is the estimate of the ECO 2 record
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2006
