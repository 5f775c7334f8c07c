include = ["signoff/pinafore.limits.toml", "signoff/pinafore.common.toml", "signoff/pinafore.sources.toml"]

# drc with the kit's extra rules, which run on one core for over an hour at this size
patience = 6
