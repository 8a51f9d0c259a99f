include = ["signoff/ipf.limits.toml", "signoff/ipf_block.toml", "signoff/ipf_build.toml"]

# power and IR at the virus workload
[power]
workload = "test=virus"
