include = "signoff/prach_top.limits.toml"
design = "designs/prach_top.json"
