include = ["signoff/tarazona_mc.limits.toml", "signoff/tarazona_mc.common.toml", "signoff/tarazona_mc.views.toml"]
design = "designs/tarazona_mc.json"

[files]
synth = "build/tarazona_mc/1_synth.v"
def = "build/tarazona_mc/6_final.def"
gds = "build/tarazona_mc/6_final.gds"
