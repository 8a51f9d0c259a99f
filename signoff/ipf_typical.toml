# power at a typical workload, for the integration notes: the bench's random run, a random fetch stream with its
# misses and fills, with the fill bus carrying a random line in each fill cycle and holding between them; run with
# --only power, since the sign-off is signoff/ipf.toml
include = ["signoff/ipf.limits.toml", "signoff/ipf_block.toml", "signoff/ipf_build.toml"]

[power]
workload = "+test=random +seed=1 +fbus_fill_data"
