include = "signoff/vmul_top.limits.toml"
design = "design.json"
