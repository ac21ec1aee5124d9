# -----------------------------------------------------------------------------
# hist_top_extra_deck.toml : the block top with the kit's extra DRC rules
# -----------------------------------------------------------------------------
# The extra rules need more memory than the host has when they run beside the
# main deck's tiles or the density rules. This configuration leaves the
# density rules out (hist_top_full_deck.toml has them), so that a run at -j 1
# takes the extra rules, the wells and the main deck's tiles one after another.
include  = "signoff/hist_top.common.toml"

# The extra rules run on one core, which on a large die can outlast the usual
# time-out of 180 minutes.
patience = 3

[decks]
extra_rules = true
density     = false
