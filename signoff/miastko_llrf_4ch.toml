include = ["signoff/miastko_llrf_4ch.limits.toml", "signoff/miastko_llrf_4ch.power.toml", "signoff/miastko_llrf_4ch.common.toml"]

# the four-channel derivative: the routed database as the flow writes it (make DESIGN=miastko_llrf_4ch)
[files]
synth = "build/4ch/flow/1_synth.v"
odb = "build/4ch/flow/6_final.odb"
gds = "build/4ch/flow/6_final.gds"
