# ECO 3 on release 1.1 (release 1.1.1): the frozen RTL and bench with eco/mend/rtl.patch applied to a
# copy, and the hold of the scan links behind the clock gates on release 1.1's database
ECO3_BUILD ?= $(FLOW_ROOT)/build/eco3
ECO3_SOURCE = build/eco3/source
ECO3_PATCHES = eco/mend/rtl.patch
ECO3_CONFIG := signoff/lammergeier_sfe_eco3.toml

.PHONY: eco3-source eco3-bench eco3-bench-ci eco3-lint eco3-synth eco3-hold eco3-own-checks eco3-signoff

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

# the hold of the newly timed shift links on release 1.1's database and sign-off's extraction of it
# The stage fails if any link needs a repair round; none does, so ECO 3's layout is release 1.1's.
ECO3_START = $(ECO_BUILD)/results/final.odb
ECO3_START_PARASITICS ?= $(FLOW_ROOT)/build/signoff/lammergeier_sfe_eco/parasitics
ECO3_PARASITICS = $(ECO3_BUILD)/start
ECO3_ENV = cd $(FLOW_ROOT) && mkdir -p $(ECO3_BUILD)/logs $(ECO3_BUILD)/reports && \
	env FLOW_BUILD=$(ECO3_BUILD) FLOW_SYNTH_DIR=$(ECO3_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)"

$(ECO3_PARASITICS)/%.spef: FORCE
	mkdir -p $(ECO3_PARASITICS)
	sh eco/spef_same.sh $(ECO3_START_PARASITICS)/$*.spef $@ || cp $(ECO3_START_PARASITICS)/$*.spef $@

$(ECO3_BUILD)/reports/eco_shift_hold.txt: $(ECO3_START) $(foreach corner,SS TT FF,$(ECO3_PARASITICS)/$(corner).spef) \
		$(FLOW_ROOT)/eco/mend/hold.tcl $(FLOW_ROOT)/flow/common.tcl $(FLOW_ROOT)/constraints/shift.sdc \
		$(FLOW_ROOT)/constraints/shift_clock_gates.sdc
	$(ECO3_ENV) ECO_START=$(ECO3_START) ECO_SPEF=$(ECO3_PARASITICS)/CORNER.spef \
		$(FLOW_OPENROAD) -log $(ECO3_BUILD)/logs/1_hold.log eco/mend/hold.tcl

eco3-hold: $(ECO3_BUILD)/reports/eco_shift_hold.txt

# own checks and sign-off on release 1.1's layout and views (eco/eco.mk), against the mended copy; the
# timing checks read sign-off's extraction
ECO3_OWN_CHECKS = $(OWN_CHECKS) check-crossing-tolerance check-crossing-tolerance-fault check-traffic-x \
	check-traffic-x-fault

eco3-own-checks: eco-layout eco3-source
	$(MAKE) -k $(ECO3_OWN_CHECKS) VIEW_BUILD=$(ECO_BUILD) CHECKS_BUILD=build/checks/eco3 \
		MEND_SOURCE=$(ECO3_SOURCE) \
		RESET_X_RTL="$$(jq -r '.files | join(" ")' $(ECO3_SOURCE)/design.json)" \
		RESET_X_FAULT_FILE=$(ECO3_SOURCE)/rtl/sfe_symbol_buffer.sv \
		TIMING_SPEF=build/signoff/lammergeier_sfe_eco3/parasitics/TT.spef \
		CROSSING_SPEF=build/signoff/lammergeier_sfe_eco3/parasitics/CORNER.spef

eco3-signoff: eco-views eco3-source eco3-synth
	status=0; \
	$(MAKE) eco3-hold || status=1; \
	$(SIGNOFF) run $(ECO3_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) eco3-own-checks || status=1; \
	exit $$status
