# -----------------------------------------------------------------------------
# hist_top_eco_hot.toml : sign-off of the top after ECO 1
# -----------------------------------------------------------------------------
include = "signoff/hist_top.settings.toml"
design  = "designs/hist_top_eco_hot.json"

# The netlist of the equivalence is the synthesis of the patched RTL, so
# that the ECO'd layout is proved against the changed function
[files]
synth = "build/hist_top_eco_hot/synth/hist_top.v"
def   = "build/hist_top_eco_hot/final/hist_top.def"
gds   = "build/hist_top_eco_hot/final/hist_top.gds"

[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Metal-only change on the base top
# -----------------------------------------------------------------------------
# The spare flops have clocked on clk since the base, so the ECO adds no sink
# and the clock tree is kept too.
[frozen]
start  = "build/hist_top/final/hist_top.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
reason = "ECO 1 joins spare cells of the base to the statistics units and the register block and routes the nets whose pins changed; every base layer and the clock tree stay"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The nets whose pins the ECO changes, with the router's neighbours
[[goal]]
figure = "nets_rerouted"
max    = 400
