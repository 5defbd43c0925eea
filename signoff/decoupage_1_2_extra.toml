# Decoupage-IRC release 1.2: the drc check with the kit's extra rule decks
# A release run of over 10,000 cells leaves these decks out, so they run in this configuration alone, with --only drc
# and without --release. Pad.dR, a recommended rule, stands in signoff/pending under this name.
include = ["signoff/decoupage_1_2_common.toml"]

[decks]
extra_rules = true
