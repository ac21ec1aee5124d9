# -----------------------------------------------------------------------------
# hist_top_eco_hot.toml : sign-off of the top after ECO 1
# -----------------------------------------------------------------------------
include = "signoff/hist_top_eco_hot.common.toml"

# The kit's extra rules are left out, as for the base top
[decks]
extra_rules = false
