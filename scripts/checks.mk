# scan shift and reset checks of a netlist
CHECKS_BUILD ?= build/checks
CHECK_NETLIST ?= $(FLOW_BUILD)/place/$(FLOW_TOP).v

# fault cases of the checks' self-tests
SCAN_CUT_CHAIN ?= 3
RESET_X_FAULT ?= reg_ack_reset

# The simulator's command line is kept with the tool settings as
# $(call sim_run,FILE_LIST,TOP,LOG), four-state and without timing checks.
define require_simulator
	@test -n '$(value sim_run)' || { echo "checks: the tool settings define no sim_run"; exit 1; }
endef

# $(1) folder with files.f, $(2) bench top
define check_simulate
	$(call sim_run,$(1)/files.f,$(2),$(1)/sim.log) || { tail -20 $(1)/sim.log; echo "checks: the simulation of $(1) failed"; exit 1; }
endef

.PHONY: scan-shift scan-shift-selftest reset-x-check reset-x-check-selftest checks-selftest

scan-shift:
	$(require_simulator)
	tclsh scripts/scan_shift.tcl prepare --netlist $(CHECK_NETLIST) --out $(CHECKS_BUILD)/scan_shift --pdk-root $(PDK_ROOT)
	$(call check_simulate,$(CHECKS_BUILD)/scan_shift,scan_shift_tb)
	tclsh scripts/scan_shift.tcl judge --out $(CHECKS_BUILD)/scan_shift

scan-shift-selftest:
	$(require_simulator)
	tclsh scripts/scan_shift.tcl prepare --netlist $(CHECK_NETLIST) --out $(CHECKS_BUILD)/scan_shift_cut --pdk-root $(PDK_ROOT) \
	  --cut-chain $(SCAN_CUT_CHAIN)
	$(call check_simulate,$(CHECKS_BUILD)/scan_shift_cut,scan_shift_tb)
	tclsh scripts/scan_shift.tcl judge --out $(CHECKS_BUILD)/scan_shift_cut --expect-cut 1

reset-x-check:
	$(require_simulator)
	tclsh scripts/reset_x_check.tcl prepare --design rtl --out $(CHECKS_BUILD)/reset_x_rtl --pdk-root $(PDK_ROOT)
	$(call check_simulate,$(CHECKS_BUILD)/reset_x_rtl,reset_x_tb)
	tclsh scripts/reset_x_check.tcl prepare --design netlist --netlist $(CHECK_NETLIST) --out $(CHECKS_BUILD)/reset_x_netlist \
	  --pdk-root $(PDK_ROOT)
	$(call check_simulate,$(CHECKS_BUILD)/reset_x_netlist,reset_x_tb)
	tclsh scripts/reset_x_check.tcl judge --out $(CHECKS_BUILD)/reset_x_rtl; rtl=$$?; \
	  tclsh scripts/reset_x_check.tcl judge --out $(CHECKS_BUILD)/reset_x_netlist && test $$rtl -eq 0

reset-x-check-selftest:
	$(require_simulator)
	tclsh scripts/reset_x_check.tcl prepare --design netlist --netlist $(CHECK_NETLIST) --out $(CHECKS_BUILD)/reset_x_fault \
	  --pdk-root $(PDK_ROOT) --fault $(RESET_X_FAULT)
	$(call check_simulate,$(CHECKS_BUILD)/reset_x_fault,reset_x_tb)
	tclsh scripts/reset_x_check.tcl judge --out $(CHECKS_BUILD)/reset_x_fault --expect-fault 1

checks-selftest: scan-shift-selftest reset-x-check-selftest
