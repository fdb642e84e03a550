# ECO 3 on release 1.1 (release 1.1.1): the frozen RTL and bench with eco/mend/rtl.patch applied to a
# copy, and hold repair of the scan links behind the clock gates on release 1.1's database
ECO3_BUILD ?= $(FLOW_ROOT)/build/eco3
ECO3_SOURCE = build/eco3/source
ECO3_PATCHES = eco/mend/rtl.patch
ECO3_CONFIG := signoff/lammergeier_sfe_eco3.toml

.PHONY: eco3-source eco3-bench eco3-bench-ci eco3-lint eco3-synth eco3-layout eco3-views eco3-own-checks eco3-signoff

$(ECO3_SOURCE)/design.json $(ECO3_SOURCE)/rtl.json &: $(ECO3_PATCHES) eco/source.py design.json $(wildcard rtl/*.sv tb/*.sv)
	$(PYTHON) eco/source.py $(ECO3_SOURCE) $(ECO3_PATCHES)

eco3-source: $(ECO3_SOURCE)/design.json

eco3-lint: eco3-source
	verilator --lint-only -Wall --top-module lammergeier_sfe $$(jq -r '.files[]' $(ECO3_SOURCE)/design.json) \
		$$($(PYTHON) scripts/design_files.py models)

eco3-bench: eco3-source
	$(SIGNOFF) run $(ECO3_CONFIG) --only design,bench --out build/signoff/eco3-bench -j $(SIGNOFF_JOBS)

# what CI runs of ECO 3: its bench on the patched copy
eco3-bench-ci: eco3-source
	$(SIGNOFF) run $(ECO3_CONFIG) --only lock,design,bench --out build/signoff/eco3-ci -j $(SIGNOFF_JOBS)

# the patched copy synthesised with the release's settings, which the layout is proved against
ECO3_SYNTH_BUILD = $(ECO3_BUILD)/synth

# The flow's own rule makes the netlist in the make below, which must not find this one.
ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(ECO3_SYNTH_BUILD)))
$(ECO3_SYNTH_BUILD)/results/1_synth.v: $(ECO3_SOURCE)/rtl.json flow/config.mk constraints/func.sdc
	$(MAKE) synth FLOW_BUILD=$(ECO3_SYNTH_BUILD) FLOW_DESIGN_JSON=$(FLOW_ROOT)/$(ECO3_SOURCE)/rtl.json
endif

eco3-synth: $(ECO3_SYNTH_BUILD)/results/1_synth.v

# the layout ECO on release 1.1's database and sign-off's extraction of it
ECO3_START = $(ECO_BUILD)/results/final.odb
ECO3_START_PARASITICS ?= $(FLOW_ROOT)/build/signoff/lammergeier_sfe_eco/parasitics
ECO3_PARASITICS = $(ECO3_BUILD)/start
ECO3_SYNTH_DIR = $(ECO3_BUILD)/results/asap7/lammergeier_sfe/base
ECO3_ENV = cd $(FLOW_ROOT) && mkdir -p $(ECO3_BUILD)/logs $(ECO3_BUILD)/reports && \
	env FLOW_BUILD=$(ECO3_BUILD) FLOW_SYNTH_DIR=$(ECO3_SYNTH_DIR) FLOW_DONT_USE="$(FLOW_DONT_USE)"
ECO3_ORFS = env -u MAKEFLAGS -u MFLAGS TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk DESIGN_JSON=$(FLOW_DESIGN_JSON) \
	WORK_HOME=$(ECO3_BUILD) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

$(ECO3_PARASITICS)/%.spef: FORCE
	mkdir -p $(ECO3_PARASITICS)
	cmp -s $(ECO3_START_PARASITICS)/$*.spef $@ || cp $(ECO3_START_PARASITICS)/$*.spef $@

$(ECO3_BUILD)/1_hold.odb: $(ECO3_START) $(foreach corner,SS TT FF,$(ECO3_PARASITICS)/$(corner).spef) \
		$(FLOW_ROOT)/eco/mend/hold.tcl $(FLOW_ROOT)/flow/common.tcl $(FLOW_ROOT)/constraints/shift.sdc \
		$(FLOW_ROOT)/constraints/shift_clock_gates.sdc
	$(ECO3_ENV) ECO_START=$(ECO3_START) ECO_SPEF=$(ECO3_PARASITICS)/CORNER.spef \
		$(FLOW_OPENROAD) -log $(ECO3_BUILD)/logs/1_hold.log eco/mend/hold.tcl

$(ECO3_BUILD)/results/final.odb: $(ECO3_BUILD)/1_hold.odb $(FLOW_ROOT)/eco/route.tcl $(FLOW_ROOT)/eco/route.sh
	$(ECO3_ENV) ECO_ROUTE_START=1_hold sh eco/route.sh $(ECO3_BUILD) $(FLOW_OPENROAD_ROUTE)

$(ECO3_BUILD)/results/final.gds: $(ECO3_BUILD)/results/final.odb
	mkdir -p $(ECO3_SYNTH_DIR) $(ECO3_BUILD)/logs/asap7/lammergeier_sfe/base $(ECO3_BUILD)/reports/asap7/lammergeier_sfe/base
	cp $(ECO3_BUILD)/results/final.def $(ECO3_SYNTH_DIR)/6_final.def
	$(ECO3_ORFS) do-gds
	cp $(ECO3_SYNTH_DIR)/6_final.gds $@

eco3-layout: $(ECO3_BUILD)/results/final.gds

# views, own checks and sign-off, as for release 1.1; the timing checks read sign-off's extraction
eco3-views: eco3-layout
	$(MAKE) views VIEW_BUILD=$(ECO3_BUILD) CHECKS_BUILD=build/checks/eco3

ECO3_OWN_CHECKS = $(OWN_CHECKS) check-crossing-tolerance check-crossing-tolerance-fault check-traffic-x \
	check-traffic-x-fault

eco3-own-checks: eco3-layout eco3-source
	$(MAKE) -k $(ECO3_OWN_CHECKS) VIEW_BUILD=$(ECO3_BUILD) CHECKS_BUILD=build/checks/eco3 \
		MEND_SOURCE=$(ECO3_SOURCE) \
		RESET_X_RTL="$$(jq -r '.files | join(" ")' $(ECO3_SOURCE)/design.json)" \
		RESET_X_FAULT_FILE=$(ECO3_SOURCE)/rtl/sfe_symbol_buffer.sv \
		TIMING_SPEF=build/signoff/lammergeier_sfe_eco3/parasitics/TT.spef \
		CROSSING_SPEF=build/signoff/lammergeier_sfe_eco3/parasitics/CORNER.spef

eco3-signoff: eco3-views eco3-source
	status=0; \
	$(SIGNOFF) run $(ECO3_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) eco3-own-checks || status=1; \
	$(MAKE) views-compare views-compare-fault VIEW_BUILD=$(ECO3_BUILD) \
		COMPARE_SPEF=build/signoff/lammergeier_sfe_eco3/parasitics/CORNER.spef || status=1; \
	exit $$status
