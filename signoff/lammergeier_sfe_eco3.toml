include = ["signoff/lammergeier_sfe.limits.toml", "signoff/lammergeier_sfe.design.toml"]
design = "build/eco3/source/design.json"

# ECO 3 on release 1.1 (release 1.1.1): the derotator's index mended in the patched copy, which is
# synthesised again as the reference, and delay cells on the scan links behind the clock gates
[files]
synth = "build/eco3/synth/results/1_synth.v"
odb = "build/eco3/results/final.odb"
gds = "build/eco3/results/final.gds"

[frozen]
start = "build/eco/results/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "outline"]
# No except entry: the delay cells are buffers, which logic allows, and no start cell moves.

# hand-off views committed under views/ by make release-views VIEW_BUILD=build/eco3
[[rebuilt]]
committed = "views/lammergeier_sfe.lef"
built = "build/eco3/views/lammergeier_sfe.lef"

[[rebuilt]]
committed = "views/lammergeier_sfe_*.lib"
built = "build/eco3/views/lammergeier_sfe_*.lib"
