# Decoupage-IRC release 1.2 sign-off: slotted TopMetal2 supply joins as a metal-only change of release 1.1
include = ["signoff/decoupage_1_2_common.toml"]

# The extra rule decks are left out, as a release run of this size does in any case. They run in
# signoff/decoupage_1_2_extra.toml.
[decks]
extra_rules = false
