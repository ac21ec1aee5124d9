# -----------------------------------------------------------------------------
# hist_top_eco_hot_extra_deck.toml : the ECO'd top with the kit's extra rules
# -----------------------------------------------------------------------------
include  = "signoff/hist_top_eco_hot.common.toml"

# The extra rules run flat on one core
patience = 3

[decks]
extra_rules = true
density     = false
