include = "signoff/vlrb_part.limits.toml"
design = "designs/vlrb_part.json"
