PYTHON ?= python3
CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 4
ASAP7_CELL_MODELS ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell

SIM_CHECKS = check-reset-x check-reset-x-fault check-scan-shift check-scan-shift-fault

.PHONY: $(SIM_CHECKS) check-traffic-x check-traffic-x-fault

# four-state reset run
# The RTL instantiates kit cells (clock gate, clock mux), whose Verilog models are read in place.
RESET_X_BUILD = $(CHECKS_BUILD)/reset_x
RESET_X_RTL ?= $(shell $(PYTHON) scripts/design_files.py rtl)
# the copy that the fault run breaks, in the RTL's own folder
RESET_X_FAULT_FILE ?= rtl/sfe_symbol_buffer.sv
RESET_X_MODELS = $(shell $(PYTHON) scripts/design_files.py models) $(wildcard $(ASAP7_CELL_MODELS)/asap7sc7p5t_*.v)

define reset_x_sources
	rm -rf $(1)
	for file in $(RESET_X_RTL); do mkdir -p $(1)/$$(dirname $$file) && sed -f checks/reset_x/icarus.sed $$file > $(1)/$$file || exit 1; done
endef

define reset_x_run
	iverilog -g2012 -o $(1)/reset_x.vvp -s reset_x_tb checks/reset_x/reset_x_tb.sv \
		$(addprefix $(1)/,$(RESET_X_RTL)) $(RESET_X_MODELS) > $(1)/compile.log 2>&1 || { cat $(1)/compile.log; exit 1; }
	vvp -n $(1)/reset_x.vvp > $(1)/run.log 2>&1; echo $$? > $(1)/status; cat $(1)/run.log
endef

check-reset-x:
	$(call reset_x_sources,$(RESET_X_BUILD))
	$(call reset_x_run,$(RESET_X_BUILD))
	test "$$(cat $(RESET_X_BUILD)/status)" = 0
	! grep -q '^ERROR' $(RESET_X_BUILD)/run.log
	grep -q '^reset_x: PASS' $(RESET_X_BUILD)/run.log

# The copy loses the reset of the symbol register, so its flags must stay unknown at the port.
check-reset-x-fault:
	$(call reset_x_sources,$(RESET_X_BUILD)/fault)
	sed -i "/^ *east <= '0;$$/d" $(RESET_X_BUILD)/fault/$(RESET_X_FAULT_FILE)
	! cmp -s $(RESET_X_FAULT_FILE) $(RESET_X_BUILD)/fault/$(RESET_X_FAULT_FILE)
	$(call reset_x_run,$(RESET_X_BUILD)/fault)
	test "$$(cat $(RESET_X_BUILD)/fault/status)" != 0
	grep -q '^reset_x: sym_lock unknown' $(RESET_X_BUILD)/fault/run.log
	grep -q 'reset_x: FAIL' $(RESET_X_BUILD)/fault/run.log
	@echo "check-reset-x-fault: the check fails on the broken copy, as it must"

# four-state run under channel traffic
# ECO 3's mended copy of the RTL (eco/mend.mk), whose rtl.json lists the copy's files
MEND_SOURCE ?= build/eco3/source
# the two runs keep apart folders, so that they can run side by side
TRAFFIC_X_BUILD = $(CHECKS_BUILD)/traffic_x
TRAFFIC_X_MEND_RTL = $(shell jq -r '.files | join(" ")' $(MEND_SOURCE)/rtl.json)
TRAFFIC_X_FAULT_RTL ?= $(shell $(PYTHON) scripts/design_files.py rtl)
TRAFFIC_X_SECONDS ?= 300

define traffic_x_run
	rm -rf $(1)
	test -n "$(2)"
	for file in $(2); do mkdir -p $(1)/$$(dirname $$file) && sed -f checks/reset_x/icarus.sed $$file > $(1)/$$file || exit 1; done
	iverilog -g2012 -o $(1)/traffic_x.vvp -s traffic_x_tb checks/traffic_x/traffic_x_tb.sv \
		$(addprefix $(1)/,$(2)) $(RESET_X_MODELS) > $(1)/compile.log 2>&1 || { cat $(1)/compile.log; exit 1; }
	timeout $(TRAFFIC_X_SECONDS) vvp -n $(1)/traffic_x.vvp > $(1)/run.log 2>&1; echo $$? > $(1)/status; cat $(1)/run.log
endef

check-traffic-x: $(MEND_SOURCE)/rtl.json
	$(call traffic_x_run,$(TRAFFIC_X_BUILD)/mend,$(TRAFFIC_X_MEND_RTL))
	test "$$(cat $(TRAFFIC_X_BUILD)/mend/status)" = 0
	! grep -q '^ERROR' $(TRAFFIC_X_BUILD)/mend/run.log
	grep -q '^traffic_x: PASS' $(TRAFFIC_X_BUILD)/mend/run.log

# The frozen derotator indexes its rounding choice with a signed sum, which Icarus reads as out of
# range for one carry value, so the symbols must turn unknown at the port.
check-traffic-x-fault:
	$(call traffic_x_run,$(TRAFFIC_X_BUILD)/fault,$(TRAFFIC_X_FAULT_RTL))
	test "$$(cat $(TRAFFIC_X_BUILD)/fault/status)" != 0
	grep -q '^traffic_x: sym_[a-z_]* unknown at' $(TRAFFIC_X_BUILD)/fault/run.log
	grep -q 'traffic_x: FAIL, sym_[a-z_]* unknown first' $(TRAFFIC_X_BUILD)/fault/run.log
	@echo "check-traffic-x-fault: the check fails on the frozen RTL, as it must"

# scan shift through every chain
# final.v comes with final.odb, whose rule make knows
SCAN_DB ?= $(VIEW_BUILD)/results/final.odb
SCAN_NETLIST ?= $(SCAN_DB:.odb=.v)
SCAN_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.txt
SCAN_BUILD = $(CHECKS_BUILD)/scan_shift
SCAN_FAULT_CHAIN ?= 5

check-scan-shift: $(SCAN_DB)
	$(PYTHON) checks/scan_shift/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--build $(SCAN_BUILD)/netlist --threads $(CHECKS_THREADS)

# Two scan inputs of one chain are swapped in a copy, so that chain alone must fail.
check-scan-shift-fault: $(SCAN_DB)
	mkdir -p $(SCAN_BUILD)/fault
	$(PYTHON) tests/cases/damage_scan_netlist.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--chain $(SCAN_FAULT_CHAIN) --output $(SCAN_BUILD)/fault/damaged.v
	$(PYTHON) checks/scan_shift/scan_shift.py --netlist $(SCAN_BUILD)/fault/damaged.v --chains $(SCAN_CHAINS) \
		--build $(SCAN_BUILD)/fault --threads $(CHECKS_THREADS) > $(SCAN_BUILD)/fault/check.log 2>&1; \
		echo $$? > $(SCAN_BUILD)/fault/status; cat $(SCAN_BUILD)/fault/check.log
	test "$$(cat $(SCAN_BUILD)/fault/status)" != 0
	grep -q "^scan_shift: chains $(SCAN_FAULT_CHAIN) failed" $(SCAN_BUILD)/fault/check.log
	@echo "check-scan-shift-fault: the check fails on chain $(SCAN_FAULT_CHAIN) of the damaged copy, as it must"
