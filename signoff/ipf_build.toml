# the base design's build, with release 1.1's function
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

# the committed hand-off views (views/) must equal the ones that make views has just built
[[rebuilt]]
committed = "views/ipf.lef"
built = "build/flow/results/views/ipf.lef"

[[rebuilt]]
committed = "views/ipf_*.lib"
built = "build/flow/results/views/ipf_*.lib"

[[rebuilt]]
committed = "views/ipf_*.sdc"
built = "build/flow/results/views/ipf_*.sdc"
