include = ["signoff/lammergeier_sfe.limits.toml", "signoff/lammergeier_sfe.design.toml"]
design = "build/eco3/source/design.json"

# ECO 3 on release 1.1 (release 1.1.1): the derotator's index mended in the patched copy, which is
# synthesised again as the reference. No scan link behind the clock gates needs a repair round
# (eco/mend/hold.tcl), so the layout and views are release 1.1's.
[files]
synth = "build/eco3/synth/results/1_synth.v"
odb = "build/eco/results/final.odb"
gds = "build/eco/results/final.gds"

[frozen]
start = "build/eco/results/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "outline"]

# hand-off views committed under views/ by make release-views VIEW_BUILD=build/eco
[[rebuilt]]
committed = "views/lammergeier_sfe.lef"
built = "build/eco/views/lammergeier_sfe.lef"

[[rebuilt]]
committed = "views/lammergeier_sfe_*.lib"
built = "build/eco/views/lammergeier_sfe_*.lib"
