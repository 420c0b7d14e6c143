include = "signoff/vlrb_top.limits.toml"
design = "design.json"
