# -----------------------------------------------------------------------------
# hist_part_extra_deck.toml : the partition with the kit's extra DRC rules
# -----------------------------------------------------------------------------
# As hist_top_extra_deck.toml: the density rules are left out, so that the
# extra rules do not run beside them.
include  = "signoff/hist_part.common.toml"

patience = 3

[decks]
extra_rules = true
density     = false
