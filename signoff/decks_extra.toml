# The kit's extra rules, run on the final GDS in a variant of its own
[decks]
extra_rules = true
