include = "signoff/prach_slice.limits.toml"
design = "designs/prach_slice.json"
