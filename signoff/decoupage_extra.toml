# Decoupage-IRC: the drc check with the kit's extra rule decks
# A release run of over 10,000 cells leaves these decks out, so they run in this configuration alone, with --only drc
# and without --release, on the GDS of the release run.
include = ["signoff/decoupage.limits.toml", "signoff/decoupage_common.toml"]

[decks]
extra_rules = true
