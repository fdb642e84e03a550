# ECO 2, per-channel restart: the frozen RTL and bench with the patches of eco/restart applied to a copy
ECO2_BUILD ?= $(FLOW_ROOT)/build/eco2
ECO2_SOURCE = build/eco2/source
ECO2_PATCHES = $(sort $(wildcard eco/restart/*.patch))
ECO2_CONFIG := signoff/lammergeier_sfe_eco2.toml

.PHONY: eco2-source eco2-bench eco2-bench-ci eco2-lint eco2-synth

$(ECO2_SOURCE)/design.json: $(ECO2_PATCHES) eco/source.py design.json $(wildcard rtl/*.sv tb/*.sv)
	$(PYTHON) eco/source.py $(ECO2_SOURCE) $(ECO2_PATCHES)

eco2-source: $(ECO2_SOURCE)/design.json

eco2-lint: eco2-source
	verilator --lint-only -Wall --top-module lammergeier_sfe $$(jq -r '.files[]' $(ECO2_SOURCE)/design.json) \
		$$($(PYTHON) scripts/design_files.py models)

eco2-bench: eco2-source
	$(SIGNOFF) run $(ECO2_CONFIG) --only design,bench --out build/signoff/eco2-bench -j $(SIGNOFF_JOBS)

# what CI runs of ECO 2: its bench on the patched copy
eco2-bench-ci: eco2-source
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff/eco2-ci -j $(SIGNOFF_JOBS)

# the patched copy synthesised with the release's settings, which the ECO layout is proved against
ECO2_SYNTH_BUILD = $(ECO2_BUILD)/synth

# The flow's own rule makes the netlist in the make below, which must not find this one.
ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(ECO2_SYNTH_BUILD)))
$(ECO2_SYNTH_BUILD)/results/1_synth.v: $(ECO2_SOURCE)/design.json flow/config.mk constraints/func.sdc
	$(MAKE) synth FLOW_BUILD=$(ECO2_SYNTH_BUILD) FLOW_DESIGN_JSON=$(FLOW_ROOT)/$(ECO2_SOURCE)/rtl.json
endif

eco2-synth: $(ECO2_SYNTH_BUILD)/results/1_synth.v

# wiring of the ECO layout against release 1.1's, net by net
ECO2_WIRING_BUILD = build/checks/eco2/wiring
ECO2_NAMED_NETS = $(ECO2_BUILD)/reports/eco_routed_nets.txt
ECO2_REMOVED_NETS = $(ECO2_BUILD)/reports/eco_removed_nets.txt

.PHONY: check-eco2-wiring check-eco2-wiring-fault

check-eco2-wiring: $(ECO2_BUILD)/results/final.odb
	mkdir -p $(ECO2_WIRING_BUILD)
	$(PYTHON) checks/eco_wiring/compare.py $(ECO_BUILD)/results/final.def $(ECO2_BUILD)/results/final.def \
		$(ECO2_NAMED_NETS) $(ECO2_REMOVED_NETS) --report $(ECO2_WIRING_BUILD)/wiring.txt

# One untouched clock net and one untouched signal net are moved by a grid step in a copy, and both
# must be named in the failures.
check-eco2-wiring-fault: $(ECO2_BUILD)/results/final.odb
	mkdir -p $(ECO2_WIRING_BUILD)/fault
	$(PYTHON) tests/cases/damage_eco_def.py --def $(ECO2_BUILD)/results/final.def --named $(ECO2_NAMED_NETS) \
		--output $(ECO2_WIRING_BUILD)/fault/damaged.def --damaged $(ECO2_WIRING_BUILD)/fault/damaged.txt
	! $(PYTHON) checks/eco_wiring/compare.py $(ECO_BUILD)/results/final.def $(ECO2_WIRING_BUILD)/fault/damaged.def \
		$(ECO2_NAMED_NETS) $(ECO2_REMOVED_NETS) --report $(ECO2_WIRING_BUILD)/fault/wiring.txt
	grep -Eq '^eco wiring: [0-9]+ passed, [1-9][0-9]* failed$$' $(ECO2_WIRING_BUILD)/fault/wiring.txt
	while read -r net; do grep -qF "FAIL net $$net " $(ECO2_WIRING_BUILD)/fault/wiring.txt || \
		grep -qF "FAIL clock net $$net " $(ECO2_WIRING_BUILD)/fault/wiring.txt || exit 1; done < $(ECO2_WIRING_BUILD)/fault/damaged.txt
	@echo "check-eco2-wiring-fault: the check fails on both moved nets of the damaged copy, as it must"

# the layout ECO on release 1.1's database and sign-off's extraction of it
# The Python stages print their own lines, which OpenROAD's log leaves out, so they are kept beside it.
$(ECO2_BUILD)/%.odb $(ECO2_BUILD)/%.def $(ECO2_BUILD)/results/final.odb: .SHELLFLAGS = -o pipefail -c
ECO2_START = $(ECO_BUILD)/results/final.odb
ECO2_START_PARASITICS ?= $(FLOW_ROOT)/build/signoff/lammergeier_sfe_eco/parasitics
ECO2_PARASITICS = $(ECO2_BUILD)/start
ECO2_SYNTH_DIR = $(ECO2_BUILD)/results/asap7/lammergeier_sfe/base
ECO2_PATCH = $(ECO2_BUILD)/patch
ECO2_ENV = cd $(FLOW_ROOT) && mkdir -p $(ECO2_BUILD)/logs $(ECO2_BUILD)/reports $(ECO2_BUILD)/results && \
	env FLOW_BUILD=$(ECO2_BUILD) FLOW_SYNTH_DIR=$(ECO2_SYNTH_DIR) FLOW_DONT_USE="$(FLOW_DONT_USE)"
ECO2_PYTHON = openroad -python -no_init -no_splash -exit -threads $(FLOW_THREADS)
ECO2_ORFS = env -u MAKEFLAGS -u MFLAGS TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk DESIGN_JSON=$(FLOW_ROOT)/$(ECO2_SOURCE)/design.json \
	WORK_HOME=$(ECO2_BUILD) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: eco2-layout

$(ECO2_PARASITICS)/%.spef: FORCE
	mkdir -p $(ECO2_PARASITICS)
	sh eco/spef_same.sh $(ECO2_START_PARASITICS)/$*.spef $@ || cp $(ECO2_START_PARASITICS)/$*.spef $@

$(ECO2_PATCH)/patch.json: $(ECO2_PATCH)/patch.v
	yosys -q -p "read_verilog $<; write_json $@"

$(ECO2_BUILD)/1_patch.odb: $(ECO2_START) $(ECO2_PATCH)/patch.json eco/restart/patch_map.tsv eco/restart/patch.py \
		flow/common.tcl
	$(ECO2_ENV) ECO_START=$(ECO2_START) ECO_PATCH_JSON=$(ECO2_PATCH)/patch.json \
		ECO_PATCH_MAP=eco/restart/patch_map.tsv ECO_CHAINS=$(FLOW_BUILD)/reports/scan_chains.txt \
		$(ECO2_PYTHON) -log $(ECO2_BUILD)/logs/1_patch.log eco/restart/patch.py 2>&1 | tee $(ECO2_BUILD)/logs/1_patch.out

$(ECO2_BUILD)/2_repair_func.odb: $(ECO2_BUILD)/1_patch.odb $(foreach corner,SS TT FF,$(ECO2_PARASITICS)/$(corner).spef) \
		eco/restart/repair.tcl eco/restart/spef_merge.py
	$(ECO2_ENV) ECO_MODE=func ECO_INPUT=$< ECO_OUTPUT=$@ ECO_SPEF=$(ECO2_PARASITICS)/CORNER.spef \
		$(FLOW_OPENROAD) -log $(ECO2_BUILD)/logs/2_repair_func.log eco/restart/repair.tcl

$(ECO2_BUILD)/3_repair_shift.odb: $(ECO2_BUILD)/2_repair_func.odb eco/restart/repair.tcl eco/restart/spef_merge.py
	$(ECO2_ENV) ECO_MODE=shift ECO_INPUT=$< ECO_OUTPUT=$@ ECO_SPEF=$(ECO2_PARASITICS)/CORNER.spef \
		$(FLOW_OPENROAD) -log $(ECO2_BUILD)/logs/3_repair_shift.log eco/restart/repair.tcl

# The changed nets are routed in a scratch database where every other wire is fixed metal, and only
# their routes are copied back. First, new cells whose own M1 or M2 shapes lie under held wiring move
# to the nearest free sites clear of it (eco/restart/route_nets.py), since the router checks no fixed
# shape against another.
# The scratch route has few nets to route and the machine's other work beside it; its thread count is
# pinned, since the router's result follows it.
# It runs in up to three rounds from the same input: the held signal nets that a round leaves in markers
# with the named nets (held metal in the way of a pin) are routed again with them in the next
# (eco/restart/route_release.py), and the merge and the wiring check take the lists. A new cell whose pin
# a round found under a clock wire, which must stay, moves to free sites clear of clock metal for the
# next round, and the merge moves it too. ECO2_ROUTE_SECOND_END_ITER ends the later rounds.
ECO2_ROUTE_THREADS = 8
ECO2_ROUTE_END_ITER ?= 15
ECO2_ROUTE_SECOND_END_ITER ?= 30
ECO2_ROUTED_NETS = $(ECO2_BUILD)/reports/eco_routed_nets.txt
ECO2_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
ECO2_LEFS = $(addprefix $(ECO2_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_64x64.lef)
ECO2_SCRATCH = $(ECO2_ENV) ECO_ROUTE_INPUT=$(ECO2_BUILD)/4_route_input.def ECO_ROUTE_LEFS="$(ECO2_LEFS)" \
	ECO_NAMED_NETS=$(ECO2_BUILD)/reports/eco_nets.txt ECO_BRANCH_PINS=$(ECO2_BUILD)/reports/eco_branch_pins.txt \
	ECO_ROUTE_REPORTS=$(ECO2_BUILD)/reports ECO_ROUTE_THREADS=$(ECO2_ROUTE_THREADS)
ECO2_SCRATCH_RUN = openroad -python -no_init -no_splash -exit -threads $(ECO2_ROUTE_THREADS)

ECO2_REPORTS = $(ECO2_BUILD)/reports

$(ECO2_BUILD)/4_routes_first.def: $(ECO2_BUILD)/3_repair_shift.odb eco/restart/route_nets.py eco/restart/route_scratch.py \
		eco/restart/def_wires.py
	$(ECO2_ENV) ECO_INPUT=$< ECO_ROUTE_DEF=$(ECO2_BUILD)/4_route_input.def ECO_ROUTE_ODB=$(ECO2_BUILD)/4_route_input.odb \
		$(ECO2_PYTHON) -log $(ECO2_BUILD)/logs/4_route_nets.log eco/restart/route_nets.py 2>&1 | tee $(ECO2_BUILD)/logs/4_route_nets.out
	: > $(ECO2_REPORTS)/eco_released_first.txt
	: > $(ECO2_REPORTS)/eco_move_requests_first.txt
	cp $(ECO2_REPORTS)/eco_nets.txt $(ECO2_REPORTS)/eco_routed_first.txt
	$(ECO2_SCRATCH) ECO_ROUTE_TAG=_first ECO_ROUTE_END_ITER=$(ECO2_ROUTE_END_ITER) \
		ECO_ROUTE_OUTPUT=$@ ECO_ROUTE_TAPS=$(ECO2_REPORTS)/eco_taps_first.json ECO_ROUTE_MOVES=$(ECO2_REPORTS)/eco_moves_first.json \
		$(ECO2_SCRATCH_RUN) -log $(ECO2_BUILD)/logs/4_route_first.log eco/restart/route_scratch.py 2>&1 | \
		tee $(ECO2_BUILD)/logs/4_route_first.out

# A later route starts from the same input, with the held signal nets that the route before it left in
# markers released and the new cells that it found under clock wires moved, on top of those of the
# rounds before (eco/restart/route_release.py). A round with nothing to release or move keeps the route
# before it. The third round came in when the second route of the third attempt ended with two shorts
# between a routed net and a held one that the first route had not shown.
# this round, the round before, its last pass
define eco2_route_round
$(ECO2_BUILD)/4_routes_$(1).def: $(ECO2_BUILD)/4_routes_$(2).def eco/restart/route_release.py
	cd $(FLOW_ROOT) && $(PYTHON) eco/restart/route_release.py $(ECO2_REPORTS)/4_scratch_$(2)_drc.rpt \
		$(ECO2_REPORTS)/eco_routed_$(2).txt $(ECO2_REPORTS)/eco_branch_nets.txt $(ECO2_BUILD)/4_route_input.def \
		$(ECO2_REPORTS)/eco_released_$(1)_new.txt $(ECO2_REPORTS)/eco_released_$(1).rpt \
		$(ECO2_REPORTS)/eco_move_requests_$(1)_new.txt
	sort -u $(ECO2_REPORTS)/eco_released_$(2).txt $(ECO2_REPORTS)/eco_released_$(1)_new.txt > $(ECO2_REPORTS)/eco_released_$(1).txt
	cat $(ECO2_REPORTS)/eco_move_requests_$(2).txt $(ECO2_REPORTS)/eco_move_requests_$(1)_new.txt \
		> $(ECO2_REPORTS)/eco_move_requests_$(1).txt
	sort -u $(ECO2_REPORTS)/eco_nets.txt $(ECO2_REPORTS)/eco_released_$(1).txt > $(ECO2_REPORTS)/eco_routed_$(1).txt
	if [ ! -s $(ECO2_REPORTS)/eco_released_$(1)_new.txt ] && [ ! -s $(ECO2_REPORTS)/eco_move_requests_$(1)_new.txt ]; then \
		cp $(ECO2_BUILD)/4_routes_$(2).def $$@ && cp $(ECO2_REPORTS)/eco_taps_$(2).json $(ECO2_REPORTS)/eco_taps_$(1).json && \
		cp $(ECO2_REPORTS)/eco_moves_$(2).json $(ECO2_REPORTS)/eco_moves_$(1).json && \
		cp $(ECO2_REPORTS)/4_scratch_$(2)_drc.rpt $(ECO2_REPORTS)/4_scratch_$(1)_drc.rpt; \
	else \
		$(ECO2_SCRATCH) ECO_ROUTE_TAG=_$(1) ECO_ROUTE_END_ITER=$(3) ECO_ROUTE_OUTPUT=$$@ \
		ECO_RELEASED_NETS=$(ECO2_REPORTS)/eco_released_$(1).txt ECO_ROUTE_TAPS=$(ECO2_REPORTS)/eco_taps_$(1).json \
		ECO_MOVE_REQUESTS=$(ECO2_REPORTS)/eco_move_requests_$(1).txt ECO_ROUTE_MOVES=$(ECO2_REPORTS)/eco_moves_$(1).json \
		$(ECO2_SCRATCH_RUN) -log $(ECO2_BUILD)/logs/4_route_$(1).log eco/restart/route_scratch.py 2>&1 | \
		tee $(ECO2_BUILD)/logs/4_route_$(1).out; fi
endef
$(eval $(call eco2_route_round,second,first,$(ECO2_ROUTE_SECOND_END_ITER)))
$(eval $(call eco2_route_round,third,second,$(ECO2_ROUTE_SECOND_END_ITER)))

$(ECO2_BUILD)/4_routes.def: $(ECO2_BUILD)/4_routes_third.def
	cp $(ECO2_REPORTS)/eco_routed_third.txt $(ECO2_ROUTED_NETS)
	cp $(ECO2_REPORTS)/eco_taps_third.json $(ECO2_REPORTS)/eco_taps.json
	cp $(ECO2_REPORTS)/eco_moves_third.json $(ECO2_REPORTS)/eco_moves.json
	cp $(ECO2_REPORTS)/eco_released_third.txt $(ECO2_REPORTS)/eco_released_nets.txt
	cp $< $@

$(ECO2_BUILD)/results/final.odb: $(ECO2_BUILD)/4_routes.def eco/restart/route_merge.py eco/restart/final.tcl
	$(ECO2_ENV) ECO_ROUTE_INPUT=$(ECO2_BUILD)/4_route_input.odb ECO_ROUTES=$< ECO_ROUTE_RESULTS=$(ECO2_BUILD)/results \
		ECO_NAMED_NETS=$(ECO2_ROUTED_NETS) ECO_ROUTE_TAPS=$(ECO2_BUILD)/reports/eco_taps.json \
		ECO_ROUTE_MOVES=$(ECO2_BUILD)/reports/eco_moves.json \
		ECO_ROUTE_THREADS=$(FLOW_THREADS) $(ECO2_PYTHON) -log $(ECO2_BUILD)/logs/5_merge.log eco/restart/route_merge.py 2>&1 | \
		tee $(ECO2_BUILD)/logs/5_merge.out
	$(ECO2_ENV) $(FLOW_OPENROAD) -log $(ECO2_BUILD)/logs/6_final.log eco/restart/final.tcl

$(ECO2_BUILD)/results/final.gds: $(ECO2_BUILD)/results/final.odb
	mkdir -p $(ECO2_SYNTH_DIR) $(ECO2_BUILD)/logs/asap7/lammergeier_sfe/base $(ECO2_BUILD)/reports/asap7/lammergeier_sfe/base
	cp $(ECO2_BUILD)/results/final.def $(ECO2_SYNTH_DIR)/6_final.def
	$(ECO2_ORFS) do-gds
	cp $(ECO2_SYNTH_DIR)/6_final.gds $@

eco2-layout: $(ECO2_BUILD)/results/final.gds

# the restart logic on its own, as the layout ECO inserts it
$(ECO2_PATCH)/patch.v: eco/restart/patch_logic.sv eco/restart/patch_synth.ys
	mkdir -p $(ECO2_PATCH)
	yosys -q -l $(ECO2_PATCH)/synth.log -s eco/restart/patch_synth.ys -p "write_verilog -noattr $@"

.PHONY: eco2-patch check-eco2-patch check-eco2-patch-fault

eco2-patch: $(ECO2_PATCH)/patch.json

# The release netlist with the patch composed into it by the port map is proved equivalent to the synthesis
# of the patched copy. Flops are matched by name without their cell-type suffix, and the few flops that the
# new synthesis names differently are renamed by eco/restart/flop_names.tsv.
ECO2_PROOF_BUILD = build/checks/eco2/patch
ECO2_RELEASE_NETLIST = $(FLOW_BUILD)/results/1_synth.v
ECO2_FLOP_SUFFIX = s/^( *DFF[A-Za-z0-9_]+ \\[^ ]+)\$$_[A-Z0-9_]+_ /\1$$reg /

# proof folder, port map
define eco2_patch_proof
	mkdir -p $(1)
	$(PYTHON) eco/restart/compose.py $(ECO2_RELEASE_NETLIST) $(ECO2_PATCH)/patch.json $(2) $(1)/composed.v
	sed -E '$(ECO2_FLOP_SUFFIX)' $(1)/composed.v > $(1)/gold.v
	sed -E '$(ECO2_FLOP_SUFFIX)' $(ECO2_SYNTH_BUILD)/results/1_synth.v > $(1)/gate.v
	awk '{ printf "rename \\%s$$reg \\%s$$reg\n", $$1, $$2 }' eco/restart/flop_names.tsv > $(1)/renames.ys
	cd $(1) && yosys -q -l proof.log -s $(FLOW_ROOT)/eco/restart/patch_proof.ys
	awk '/Of those cells/ { print "eco2 patch: " $$4 " proven, " $$8 " unproven" }' $(1)/status.txt > $(1)/summary.txt
	cat $(1)/summary.txt
endef

check-eco2-patch: $(ECO2_PATCH)/patch.json $(ECO2_RELEASE_NETLIST) $(ECO2_SYNTH_BUILD)/results/1_synth.v eco/restart/compose.py \
		eco/restart/patch_map.tsv eco/restart/patch_proof.ys eco/restart/flop_names.tsv
	$(call eco2_patch_proof,$(ECO2_PROOF_BUILD),eco/restart/patch_map.tsv)
	grep -Eq '^eco2 patch: [1-9][0-9]* proven, 0 unproven$$' $(ECO2_PROOF_BUILD)/summary.txt

# The map row of lock_select[5] names lock_select[6]'s flop in a copy, and the proof must fail on it.
check-eco2-patch-fault: $(ECO2_PATCH)/patch.json $(ECO2_RELEASE_NETLIST) $(ECO2_SYNTH_BUILD)/results/1_synth.v eco/restart/compose.py \
		eco/restart/patch_map.tsv eco/restart/patch_proof.ys eco/restart/flop_names.tsv
	mkdir -p $(ECO2_PROOF_BUILD)/fault
	sed -E 's/^(lock_select_qn\[5\]\tqn\tu_pipeline\.lock_select)\[5\]/\1[6]/' eco/restart/patch_map.tsv \
		> $(ECO2_PROOF_BUILD)/fault/patch_map.tsv
	test $$(diff eco/restart/patch_map.tsv $(ECO2_PROOF_BUILD)/fault/patch_map.tsv | grep -c '^>') -eq 1
	$(call eco2_patch_proof,$(ECO2_PROOF_BUILD)/fault,$(ECO2_PROOF_BUILD)/fault/patch_map.tsv)
	grep -Eq '^eco2 patch: [0-9]+ proven, [1-9][0-9]* unproven$$' $(ECO2_PROOF_BUILD)/fault/summary.txt
	@echo "check-eco2-patch-fault: the proof fails on the wrong map row, as it must"

# views, own checks and sign-off of the ECO 2 layout, as for release 1.1
.PHONY: eco2-views eco2-own-checks eco2-signoff

eco2-views: eco2-layout
	$(MAKE) views VIEW_BUILD=$(ECO2_BUILD) CHECKS_BUILD=build/checks/eco2

ECO2_OWN_CHECKS = $(OWN_CHECKS) check-crossing-tolerance check-crossing-tolerance-fault check-eco2-wiring \
	check-eco2-wiring-fault check-eco2-patch check-eco2-patch-fault

eco2-own-checks: eco2-layout eco2-source
	$(MAKE) -k $(ECO2_OWN_CHECKS) VIEW_BUILD=$(ECO2_BUILD) CHECKS_BUILD=build/checks/eco2 \
		SCAN_CHAINS=$(ECO2_BUILD)/reports/scan_chains.txt \
		RESET_X_RTL="$$(jq -r '.files | join(" ")' $(ECO2_SOURCE)/design.json)" \
		RESET_X_FAULT_FILE=$(ECO2_SOURCE)/rtl/sfe_symbol_buffer.sv \
		CROSSING_SPEF=build/signoff/lammergeier_sfe_eco2/parasitics/CORNER.spef

eco2-signoff: eco2-views eco2-source
	status=0; \
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) eco2-own-checks || status=1; \
	$(MAKE) views-compare views-compare-fault VIEW_BUILD=$(ECO2_BUILD) \
		COMPARE_SPEF=build/signoff/lammergeier_sfe_eco2/parasitics/CORNER.spef || status=1; \
	exit $$status
