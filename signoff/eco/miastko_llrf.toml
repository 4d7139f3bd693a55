include = ["signoff/miastko_llrf.limits.toml", "signoff/miastko_llrf.power.toml", "signoff/miastko_llrf.common.toml"]

# release 1.1: the clock trunk ECO (eco/), a metal-only change on the released routed database
[files]
synth = "build/flow/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

# The ECO starts from the released database as make rebuilds it and changes wiring only, of the trunk nets that
# left Metal4 and Metal5 and the neighbours in their way, on Metal1 to Metal5 and the vias between: the via stacks
# land on the cells' Metal1 pins. The layers above, which carry the power straps, are held as released.
[frozen]
start = "build/flow/6_final.odb"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO of the clock trunk nets on Metal1 to Metal5; cells, fill, pins, outline and the top metals as released"

# the ECO's own targets: no cell added, removed, moved or resized, and no net rerouted beyond those it lists
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets that the clock trunk ECO lists for release 1.2's design (run 34: 32 trunk nets with pieces outside the
# rule and 11 freed by a violation or named by the second pass's check)
[[goal]]
figure = "nets_rerouted"
max = 43
