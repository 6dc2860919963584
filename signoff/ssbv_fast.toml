# The fast grade's sign-off configuration. The kit's extra DRC rules, which
# a release run over 10,000 cells leaves out and every other whole run would
# apply for about two hours, run on their own with signoff/ssbv_fast_extra.toml
# and --only drc, so that the record run takes about an hour.
include = "signoff/ssbv_fast_base.toml"
name = "ssbv_fast"

[decks]
extra_rules = false
