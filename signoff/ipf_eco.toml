# release 1.3: the functional ECO of release 1.2 on the base design's final database (CONTROL resets with prefetch off,
# ID 0x4950_4602), signed off against the same limits as the base
include = ["signoff/ipf.limits.toml", "signoff/ipf_block.toml"]
name = "ipf-eco"

# the patched RTL, bench and model that make eco-source copies into build/eco
design = "build/eco/design.json"

[files]
synth = "build/eco/results/1_synth.v"
odb = "build/eco/results/final.odb"
gds = "build/eco/results/final.gds"

# power and IR at the virus workload
[power]
workload = "test=virus"

# the ECO adds gates and routes their nets, and changes nothing else of the base's layout
[frozen]
start = "build/flow/results/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# the ECO's own targets: its eight gates, their 22 nets and the held net that the route stage's first round finds
# beside its markers on the base's final database (net14292), and nothing else moved, removed or resized
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "nets_rerouted"
max = 23

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the committed release 1.3 views must equal the ones that make eco-views has just built
[[rebuilt]]
committed = "views/eco/ipf.lef"
built = "build/eco/results/views/ipf.lef"

[[rebuilt]]
committed = "views/eco/ipf_*.lib"
built = "build/eco/results/views/ipf_*.lib"

[[rebuilt]]
committed = "views/eco/ipf_*.sdc"
built = "build/eco/results/views/ipf_*.sdc"
