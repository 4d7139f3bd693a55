include = ["signoff/miastko_llrf.limits.toml", "signoff/miastko_llrf.power.toml", "signoff/miastko_llrf.common.toml"]

# release 1.0: the routed database as the flow writes it
[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"
