# -----------------------------------------------------------------------------
# hist_top.common.toml : sign-off settings of the block top, decks aside
# -----------------------------------------------------------------------------
include = "signoff/hist_top.settings.toml"
design  = "designs/hist_top.json"

[files]
synth = "build/hist_top/synth/hist_top.v"
def   = "build/hist_top/final/hist_top.def"
gds   = "build/hist_top/final/hist_top.gds"

