# The fast grade with the kit's extra DRC rules, for a run with --only drc
include = "signoff/ssbv_fast_base.toml"
name = "ssbv_fast_extra"

[decks]
extra_rules = true
