# Decoupage-IRC sign-off configuration
include = ["signoff/decoupage.limits.toml", "signoff/decoupage_common.toml"]

# The extra rule decks are left out, as a release run of this size does in any case. They run in
# signoff/decoupage_extra.toml, on the same GDS.
[decks]
extra_rules = false

# Core power in the sustained workload at the typical corner, at most 85% of release 1.2's 40.81 mW
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 34.7

# Pad power within 1% of release 1.2's 40.863 mW, since the board's load and the output data are unchanged
[[goal]]
figure = "pad_power_mw"
min = 40.454
max = 41.272
