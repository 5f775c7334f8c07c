include = ["signoff/pinafore.limits.toml", "signoff/pinafore.common.toml", "signoff/pinafore.sources.toml"]

# the kit's extra rules take the deck over an hour on this 10 mm2 die, and a release leaves them out too;
# signoff/pinafore-extra-rules.toml runs drc with them
[decks]
extra_rules = false
