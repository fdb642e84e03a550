ECO_BUILD ?= $(FLOW_ROOT)/build/eco
ECO_CONFIG := signoff/lammergeier_sfe_eco.toml
ECO_SYNTH_DIR = $(ECO_BUILD)/results/asap7/lammergeier_sfe/base
# sign-off's per-corner extraction of the release layout, which the ECO reads
RELEASE_PARASITICS ?= $(FLOW_ROOT)/build/signoff/lammergeier_sfe/parasitics
ECO_PARASITICS = $(ECO_BUILD)/start
ECO_CORNERS = SS TT FF

ECO_ENV = cd $(FLOW_ROOT) && mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports && \
	env FLOW_BUILD=$(ECO_BUILD) FLOW_SYNTH_DIR=$(ECO_SYNTH_DIR) FLOW_DONT_USE="$(FLOW_DONT_USE)"
ECO_ORFS = env -u MAKEFLAGS -u MFLAGS TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk DESIGN_JSON=$(FLOW_DESIGN_JSON) \
	WORK_HOME=$(ECO_BUILD) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: eco-layout eco-views eco-own-checks eco-signoff

# The extraction is copied only when its content changes (eco/spef_same.sh skips the *DATE line,
# which every sign-off run writes again).
$(ECO_PARASITICS)/%.spef: FORCE
	mkdir -p $(ECO_PARASITICS)
	sh eco/spef_same.sh $(RELEASE_PARASITICS)/$*.spef $@ || cp $(RELEASE_PARASITICS)/$*.spef $@

$(ECO_BUILD)/1_delay.odb: $(FLOW_BUILD)/results/final.odb $(foreach corner,$(ECO_CORNERS),$(ECO_PARASITICS)/$(corner).spef) \
		$(FLOW_ROOT)/eco/crossing_delay.tcl $(FLOW_ROOT)/flow/common.tcl $(FLOW_ROOT)/constraints/func.sdc
	$(ECO_ENV) ECO_START=$(FLOW_BUILD)/results/final.odb ECO_SPEF=$(ECO_PARASITICS)/CORNER.spef \
		$(FLOW_OPENROAD) -log $(ECO_BUILD)/logs/1_delay.log eco/crossing_delay.tcl

$(ECO_BUILD)/results/final.odb: $(ECO_BUILD)/1_delay.odb $(FLOW_ROOT)/eco/route.tcl $(FLOW_ROOT)/eco/route.sh
	$(ECO_ENV) sh eco/route.sh $(ECO_BUILD) $(FLOW_OPENROAD_ROUTE)

# the GDS merge of the flow, which logs into ORFS's own folders
$(ECO_BUILD)/results/final.gds: $(ECO_BUILD)/results/final.odb
	mkdir -p $(ECO_SYNTH_DIR) $(ECO_BUILD)/logs/asap7/lammergeier_sfe/base $(ECO_BUILD)/reports/asap7/lammergeier_sfe/base
	cp $(ECO_BUILD)/results/final.def $(ECO_SYNTH_DIR)/6_final.def
	$(ECO_ORFS) do-gds
	cp $(ECO_SYNTH_DIR)/6_final.gds $@

eco-layout: $(ECO_BUILD)/results/final.gds

# views, own checks and sign-off of the ECO layout, as for the release
eco-views: eco-layout
	$(MAKE) views VIEW_BUILD=$(ECO_BUILD) CHECKS_BUILD=build/checks/eco

ECO_OWN_CHECKS = $(OWN_CHECKS) check-crossing-tolerance check-crossing-tolerance-fault

eco-own-checks: eco-layout
	$(MAKE) -k $(ECO_OWN_CHECKS) VIEW_BUILD=$(ECO_BUILD) CHECKS_BUILD=build/checks/eco \
		CROSSING_SPEF=build/signoff/lammergeier_sfe_eco/parasitics/CORNER.spef

# The crossing check reads sign-off's extraction of the ECO layout, so it runs after sign-off, and the
# views are compared with the layout on the same extraction.
eco-signoff: eco-views
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) views-compare views-compare-fault VIEW_BUILD=$(ECO_BUILD) \
		COMPARE_SPEF=build/signoff/lammergeier_sfe_eco/parasitics/CORNER.spef || status=1; \
	exit $$status
