# -----------------------------------------------------------------------------
# hist_top_eco_hot.common.toml : sign-off of the top after ECO 1, decks aside
# -----------------------------------------------------------------------------
include = "signoff/hist_top.settings.toml"
design  = "designs/hist_top_eco_hot.json"

# The netlist of the equivalence is the synthesis of the patched RTL, so
# that the ECO'd layout is proved against the changed function
[files]
synth = "build/hist_top_eco_hot/synth/hist_top.v"
def   = "build/hist_top_eco_hot/final/hist_top.def"
gds   = "build/hist_top_eco_hot/final/hist_top.gds"

# -----------------------------------------------------------------------------
# Metal-only change on the base top
# -----------------------------------------------------------------------------
# The spare flops have clocked on clk since the base, so the ECO adds no sink
# and the clock tree is kept too. The check holds the wires, vias and fill of
# the layers listed: the ECO's nets are routed on Metal1 to Metal5 with their
# vias (nine masks), so the layers held are the two top metals and their vias.
[frozen]
start  = "build/hist_top/final/hist_top.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 1 joins spare cells of the base to the statistics units and the register block and routes the nets whose pins changed on Metal1 to Metal5; every base layer, the top metals and the clock tree stay"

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
