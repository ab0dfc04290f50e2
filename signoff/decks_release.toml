# The kit's extra rules take over an hour on this die, so they are left out, as at a release of a design of this size.
[decks]
extra_rules = false
