include = "signoff/vmul_tile.limits.toml"
design = "designs/vmul_tile.json"
