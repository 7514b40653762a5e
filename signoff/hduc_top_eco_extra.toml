include = "signoff/hduc_top_eco.toml"

# The delivered layout with the kit's extra DRC rules as well (make drc-extra-rules, run by make release)
[decks]
extra_rules = true
