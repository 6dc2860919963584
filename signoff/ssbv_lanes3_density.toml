# The derivative's whole configuration with the kit's density rules added,
# for `signoff run signoff/ssbv_lanes3_density.toml --only drc`: the block
# leaves metal and active fill to chip assembly, and this run measures the
# layout's densities as they are. It is not part of the release runs.
include = "signoff/ssbv_lanes3.toml"
name = "ssbv_lanes3_density"

[decks]
density = true
