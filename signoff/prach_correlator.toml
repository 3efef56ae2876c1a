include = "signoff/prach_correlator.limits.toml"
design = "designs/prach_correlator.json"
