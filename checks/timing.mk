CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 4
TIMING_BUILD = $(CHECKS_BUILD)/timing
TIMING_CASES = $(TIMING_BUILD)/cases
# The checks name the layout as the flow's rules do, so that make builds it first on an empty build;
# VIEW_BUILD (flow/Makefile.inc) points them at another layout, such as the ECO's.
TIMING_DB ?= $(VIEW_BUILD)/results/final.odb
TIMING_SPEF ?= $(TIMING_DB:.odb=.spef)
# Before routing there is no SPEF, and TIMING_PARASITICS=placement gives placement estimates instead.
TIMING_PARASITICS ?= spef
TIMING_FLOW_LOGS ?= $(FLOW_BUILD)/logs
TIMING_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS)

TIMING_CHECKS = check-tt-hold check-tt-hold-fault check-tt-hold-gates-fault check-clock-tree check-clock-tree-fault \
	check-hold-cells check-hold-cells-fault check-cell-share check-cell-share-fault

.PHONY: check-timing check-timing-fault check-tt-hold check-tt-hold-fault check-tt-hold-gates-fault check-clock-tree check-clock-tree-fault \
	check-hold-cells check-hold-cells-fault check-cell-share check-cell-share-fault hold-cells-report

# database, reports folder
timing_env = env TIMING_DB=$(1) TIMING_SPEF=$(TIMING_SPEF) TIMING_PARASITICS=$(TIMING_PARASITICS) \
	TIMING_FLOW_LOGS=$(TIMING_FLOW_LOGS) TIMING_REPORTS=$(2)

# case script, input database, output database, settings
define timing_case
	mkdir -p $(TIMING_CASES)
	env CASE_INPUT=$(2) CASE_OUTPUT=$(3) $(4) $(TIMING_OPENROAD) -log $(3:.odb=.log) tests/cases/$(1).tcl
endef

# Each run must finish with its summary line, so a crash is never taken for the expected failure.
define timing_expect_fail
	grep -q '^$(2)' $(1)
	grep -Eq '[1-9][0-9]* failed$$' $(1)
endef

check-timing: check-tt-hold check-clock-tree check-hold-cells check-cell-share

check-timing-fault: check-tt-hold-fault check-tt-hold-gates-fault check-clock-tree-fault check-hold-cells-fault check-cell-share-fault

# hold at TT in both modes
check-tt-hold: $(TIMING_DB)
	mkdir -p $(TIMING_BUILD)
	status=0; for mode in func shift; do \
		$(call timing_env,$(TIMING_DB),$(TIMING_BUILD)) TIMING_MODE=$$mode \
			$(TIMING_OPENROAD) -log $(TIMING_BUILD)/tt_hold_$$mode.log checks/timing/tt_hold.tcl || status=1; \
	done; exit $$status

# A slowed clock leaf must show in the report through one of its own registers, so a design that fails
# anyway cannot hide a check that misses the case.
check-tt-hold-fault: $(TIMING_DB)
	$(call timing_case,slow_clock_leaf,$(TIMING_DB),$(TIMING_CASES)/slow_core_leaf.odb,CASE_DOMAIN=core)
	! $(call timing_env,$(TIMING_CASES)/slow_core_leaf.odb,$(TIMING_CASES)) TIMING_MODE=func \
		$(TIMING_OPENROAD) -log $(TIMING_CASES)/tt_hold_slow_core_leaf.log checks/timing/tt_hold.tcl
	$(call timing_expect_fail,$(TIMING_CASES)/tt_hold_slow_core_leaf.log,FAIL tt hold func)
	grep -A10 '^FAIL tt hold func' $(TIMING_CASES)/tt_hold_slow_core_leaf.log | grep -qFf $(TIMING_CASES)/slow_core_leaf.sinks

# Read without the clock gates' constraints, the scan links of the registers behind the gates have no
# hold check, and the check must name them.
check-tt-hold-gates-fault: $(TIMING_DB)
	mkdir -p $(TIMING_CASES)
	! $(call timing_env,$(TIMING_DB),$(TIMING_CASES)) TIMING_MODE=shift TIMING_SHIFT_GATES=0 \
		$(TIMING_OPENROAD) -log $(TIMING_CASES)/tt_hold_shift_no_gates.log checks/timing/tt_hold.tcl
	$(call timing_expect_fail,$(TIMING_CASES)/tt_hold_shift_no_gates.log,FAIL tt hold shift scan links timed)
	grep -A1 '^FAIL tt hold shift scan links timed' $(TIMING_CASES)/tt_hold_shift_no_gates.log | grep -q 'u_phase_error'

# clock trees at each corner, and scan_clk in shift for the record
check-clock-tree: $(TIMING_DB)
	mkdir -p $(TIMING_BUILD)
	status=0; for corner in ss tt ff; do \
		$(call timing_env,$(TIMING_DB),$(TIMING_BUILD)) TIMING_MODE=func TIMING_CORNER=$$corner \
			$(TIMING_OPENROAD) -log $(TIMING_BUILD)/clock_tree_func_$$corner.log checks/timing/clock_tree.tcl || status=1; \
	done; \
	$(call timing_env,$(TIMING_DB),$(TIMING_BUILD)) TIMING_MODE=shift TIMING_CORNER=ss \
		$(TIMING_OPENROAD) -log $(TIMING_BUILD)/clock_tree_shift_ss.log checks/timing/clock_tree.tcl || status=1; \
	exit $$status

check-clock-tree-fault: $(TIMING_DB)
	$(call timing_case,slow_clock_leaf,$(TIMING_DB),$(TIMING_CASES)/slow_eq_leaf.odb,CASE_DOMAIN=eq)
	! $(call timing_env,$(TIMING_CASES)/slow_eq_leaf.odb,$(TIMING_CASES)) TIMING_MODE=func TIMING_CORNER=ss \
		$(TIMING_OPENROAD) -log $(TIMING_CASES)/clock_tree_slow_eq_leaf.log checks/timing/clock_tree.tcl
	$(call timing_expect_fail,$(TIMING_CASES)/clock_tree_slow_eq_leaf.log,FAIL eq_clk ss skew)
	grep '^  earliest' $(TIMING_CASES)/clock_tree_slow_eq_leaf.log | grep -qFf $(TIMING_CASES)/slow_eq_leaf.sinks

# hold buffers and delay cells by cause
HOLD_CELLS_REPORT ?= $(VIEWS)/lammergeier_sfe_hold_cells.rpt

# database, reports folder, report
# One session a mode, each writing a row for every hold cell, then the report from both. A session
# that fails still writes its rows, and the report names the failure.
hold_cells_run = ( mkdir -p $(2) && rm -f $(2)/hold_cells_*.tsv $(3) && \
	status=0; for mode in func shift; do \
		$(call timing_env,$(1),$(2)) TIMING_MODE=$$mode \
			$(TIMING_OPENROAD) -log $(2)/hold_cells_$$mode.log checks/timing/hold_cells.tcl > /dev/null || status=1; \
	done; \
	$(PYTHON) checks/timing/hold_cells_report.py $(2)/hold_cells_func.tsv $(2)/hold_cells_shift.tsv --report $(3) \
		--cells $(2)/hold_cells_by_cell.tsv --flow-logs $(TIMING_FLOW_LOGS) > $(2)/hold_cells.log 2>&1 || status=1; \
	cat $(2)/hold_cells.log; test $$status = 0 )

hold-cells-report: $(TIMING_DB)
	$(call hold_cells_run,$(TIMING_DB),$(TIMING_BUILD),$(HOLD_CELLS_REPORT))

check-hold-cells: hold-cells-report

# Each delay cell of the case must be counted in the class that its place gives, and those on tied
# macro pins must be reported as unnamed, so a design already over the limit proves nothing.
check-hold-cells-fault: $(TIMING_DB)
	$(call timing_case,delay_chains,$(TIMING_DB),$(TIMING_CASES)/delay_chains.odb,CASE_LENGTH=8)
	! $(call hold_cells_run,$(TIMING_CASES)/delay_chains.odb,$(TIMING_CASES)/delay_chains,$(TIMING_CASES)/delay_chains/hold_cells.rpt)
	$(call timing_expect_fail,$(TIMING_CASES)/delay_chains/hold_cells.log,FAIL hold-cell area)
	grep -q '^FAIL hold cells named' $(TIMING_CASES)/delay_chains/hold_cells.log
	test "$$(cut -f 1-3 $(TIMING_CASES)/delay_chains/hold_cells_by_cell.tsv | grep -cFx -f $(TIMING_CASES)/delay_chains.classes)" = \
		"$$(wc -l < $(TIMING_CASES)/delay_chains.classes)"

# SLVT share and utilization
check-cell-share: $(TIMING_DB)
	mkdir -p $(TIMING_BUILD)
	$(call timing_env,$(TIMING_DB),$(TIMING_BUILD)) \
		$(TIMING_OPENROAD) -log $(TIMING_BUILD)/cell_share.log checks/timing/cell_share.tcl

check-cell-share-fault: $(TIMING_DB)
	$(call timing_case,slvt_swap,$(TIMING_DB),$(TIMING_CASES)/slvt_swap.odb,CASE_SHARE=30)
	! $(call timing_env,$(TIMING_CASES)/slvt_swap.odb,$(TIMING_CASES)) \
		$(TIMING_OPENROAD) -log $(TIMING_CASES)/cell_share_slvt_swap.log checks/timing/cell_share.tcl
	$(call timing_expect_fail,$(TIMING_CASES)/cell_share_slvt_swap.log,FAIL slvt share)

# eq_clk lead and lag that the 2:1 crossings take at each corner, on sign-off's extraction
CROSSING_SPEF ?= build/signoff/lammergeier_sfe/parasitics/CORNER.spef
CROSSING_SPEF_FILES = $(foreach corner,SS TT FF,$(subst CORNER,$(corner),$(CROSSING_SPEF)))

.PHONY: check-crossing-tolerance check-crossing-tolerance-fault

check-crossing-tolerance: $(TIMING_DB) $(CROSSING_SPEF_FILES)
	mkdir -p $(TIMING_BUILD)
	status=0; for corner in ss tt ff; do \
		$(call timing_env,$(TIMING_DB),$(TIMING_BUILD)) TIMING_SPEF=$(CROSSING_SPEF) TIMING_CORNER=$$corner \
			$(TIMING_OPENROAD) -log $(TIMING_BUILD)/crossing_tolerance_$$corner.log checks/timing/crossing_tolerance.tcl || status=1; \
	done; exit $$status

# The core_clk leaf buffer over the most crossing endpoints becomes a delay cell, so eq_clk's lead
# allowance at FF must fail through one of those endpoints.
check-crossing-tolerance-fault: $(TIMING_DB) $(CROSSING_SPEF_FILES)
	$(call timing_case,slow_crossing_leaf,$(TIMING_DB),$(TIMING_CASES)/slow_crossing_leaf.odb,)
	! $(call timing_env,$(TIMING_CASES)/slow_crossing_leaf.odb,$(TIMING_CASES)) TIMING_SPEF=$(CROSSING_SPEF) TIMING_CORNER=ff \
		$(TIMING_OPENROAD) -log $(TIMING_CASES)/crossing_tolerance_slow_leaf.log checks/timing/crossing_tolerance.tcl
	$(call timing_expect_fail,$(TIMING_CASES)/crossing_tolerance_slow_leaf.log,FAIL crossing ff lead)
	grep -A1 '^FAIL crossing ff lead' $(TIMING_CASES)/crossing_tolerance_slow_leaf.log | grep -qFf $(TIMING_CASES)/slow_crossing_leaf.sinks
