# scan shift and reset checks of a netlist, by default the final netlist that the sign-off checks,
# with the spare cells that the self-tests' fault cases name
CHECKS_BUILD ?= $(LEVEL_BUILD)/checks
CHECK_NETLIST ?= $(FLOW_BUILD)/finish/$(FLOW_TOP).v
# A metal-only change's file (eco/NAME.edits), given with its layout's DEF, netlist and
# parasitics, names the spares that the change uses. None on the base layout.
CHECK_CHANGE ?=

# fault cases of the checks' self-tests
SCAN_CUT_CHAIN ?= 3
SCAN_CLOCKED_SPARE ?= spare_c4r3_sdfrbp_1_0
CHECK_SCAN_UNMADE_SPARE ?= spare_c4r3_sdfrbp_1_1
# a clock tree leaf of the netlist, which the unmade change names
CHECK_SCAN_UNMADE_LEAF ?= $(shell grep -m1 -o 'clkbuf_leaf_[0-9A-Za-z_]*' $(CHECK_NETLIST))
RESET_X_FAULT ?= reg_ack_reset
# registers that must be known after the core reset, by their names under the top: in the RTL of
# RESET_X_DESIGN and, as a flop's Q, in the netlist
RESET_X_DESIGN ?= $(LEVEL_DESIGN)
RESET_X_RTL_REGISTERS ?=
RESET_X_NETLIST_REGISTERS ?=
# A spare flop of the base is never clocked nor reset, so it stays unknown like a named register
# whose reset is tied off.
RESET_X_FAULT_REGISTER ?= $(or $(firstword $(RESET_X_NETLIST_REGISTERS)),spare_c5r3_sdfrbp_1_0.Q)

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
.PHONY: check-sram-model check-sram-model-selftest power-breakdown power-breakdown-selftest

scan_change = $(if $(CHECK_CHANGE),--change $(CHECK_CHANGE))

scan-shift:
	$(require_simulator)
	tclsh scripts/scan_shift.tcl prepare --top $(FLOW_TOP) --netlist $(CHECK_NETLIST) --out $(CHECKS_BUILD)/scan_shift --pdk-root $(PDK_ROOT) \
	  $(scan_change)
	$(call check_simulate,$(CHECKS_BUILD)/scan_shift,scan_shift_tb)
	tclsh scripts/scan_shift.tcl judge --out $(CHECKS_BUILD)/scan_shift

scan-shift-selftest:
	$(require_simulator)
	tclsh scripts/scan_shift.tcl prepare --top $(FLOW_TOP) --netlist $(CHECK_NETLIST) --out $(CHECKS_BUILD)/scan_shift_cut --pdk-root $(PDK_ROOT) \
	  --cut-chain $(SCAN_CUT_CHAIN) $(scan_change)
	$(call check_simulate,$(CHECKS_BUILD)/scan_shift_cut,scan_shift_tb)
	tclsh scripts/scan_shift.tcl judge --out $(CHECKS_BUILD)/scan_shift_cut --expect-cut 1
	tclsh scripts/scan_shift.tcl prepare --top $(FLOW_TOP) --netlist $(CHECK_NETLIST) --out $(CHECKS_BUILD)/scan_shift_spare --pdk-root $(PDK_ROOT) \
	  --clock-spare $(SCAN_CLOCKED_SPARE) $(scan_change)
	$(call check_simulate,$(CHECKS_BUILD)/scan_shift_spare,scan_shift_tb)
	! tclsh scripts/scan_shift.tcl judge --out $(CHECKS_BUILD)/scan_shift_spare > $(CHECKS_BUILD)/scan_shift_spare/judge.log
	grep "^scan_shift: fail: 1 scan flops are on no chain" $(CHECKS_BUILD)/scan_shift_spare/judge.log
	echo 'move $(CHECK_SCAN_UNMADE_SPARE)/CLK $(CHECK_SCAN_UNMADE_LEAF)/X' > $(CHECKS_BUILD)/scan_shift_unmade.edits
	! tclsh scripts/scan_shift.tcl prepare --top $(FLOW_TOP) --netlist $(CHECK_NETLIST) --out $(CHECKS_BUILD)/scan_shift_unmade --pdk-root $(PDK_ROOT) \
	  --change $(CHECKS_BUILD)/scan_shift_unmade.edits > $(CHECKS_BUILD)/scan_shift_unmade.log
	grep "^scan_shift: fail: the change clocks $(CHECK_SCAN_UNMADE_SPARE), whose clock is still on a tie" $(CHECKS_BUILD)/scan_shift_unmade.log

reset-x-check:
	$(require_simulator)
	tclsh scripts/reset_x_check.tcl prepare --top $(FLOW_TOP) --design rtl --design-list $(RESET_X_DESIGN) --out $(CHECKS_BUILD)/reset_x_rtl \
	  --pdk-root $(PDK_ROOT) --registers '$(RESET_X_RTL_REGISTERS)'
	$(call check_simulate,$(CHECKS_BUILD)/reset_x_rtl,reset_x_tb)
	tclsh scripts/reset_x_check.tcl prepare --top $(FLOW_TOP) --design netlist --netlist $(CHECK_NETLIST) --out $(CHECKS_BUILD)/reset_x_netlist \
	  --pdk-root $(PDK_ROOT) --registers '$(RESET_X_NETLIST_REGISTERS)'
	$(call check_simulate,$(CHECKS_BUILD)/reset_x_netlist,reset_x_tb)
	tclsh scripts/reset_x_check.tcl judge --out $(CHECKS_BUILD)/reset_x_rtl; rtl=$$?; \
	  tclsh scripts/reset_x_check.tcl judge --out $(CHECKS_BUILD)/reset_x_netlist && test $$rtl -eq 0

reset-x-check-selftest:
	$(require_simulator)
	tclsh scripts/reset_x_check.tcl prepare --top $(FLOW_TOP) --design netlist --netlist $(CHECK_NETLIST) --out $(CHECKS_BUILD)/reset_x_fault \
	  --pdk-root $(PDK_ROOT) --fault $(RESET_X_FAULT) --registers '$(RESET_X_NETLIST_REGISTERS)'
	$(call check_simulate,$(CHECKS_BUILD)/reset_x_fault,reset_x_tb)
	tclsh scripts/reset_x_check.tcl judge --out $(CHECKS_BUILD)/reset_x_fault --expect-fault 1
	tclsh scripts/reset_x_check.tcl prepare --top $(FLOW_TOP) --design netlist --netlist $(CHECK_NETLIST) --out $(CHECKS_BUILD)/reset_x_register \
	  --pdk-root $(PDK_ROOT) --fault register_reset \
	  --registers '$(RESET_X_FAULT_REGISTER) $(filter-out $(RESET_X_FAULT_REGISTER),$(RESET_X_NETLIST_REGISTERS))'
	$(call check_simulate,$(CHECKS_BUILD)/reset_x_register,reset_x_tb)
	tclsh scripts/reset_x_check.tcl judge --out $(CHECKS_BUILD)/reset_x_register --expect-fault 1

# the buffer macros' own models beside the kit's, each from its own library
SRAM_KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_KIT_FILES := $(SRAM_KIT_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_KIT_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(SRAM_KIT_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_KIT_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
SRAM_OWN_MODEL := tb/model/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv
SRAM_OWN_MODEL_1P := tb/model/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv
SRAM_OWN_MODELS := $(SRAM_OWN_MODEL) $(SRAM_OWN_MODEL_1P)

# $(1) folder, $(2) own models
define sram_model_files
	rm -rf $(1) && mkdir -p $(1)
	for file in $(SRAM_KIT_FILES); do test -r $$file || { echo "check-sram-model: kit model $$file not found"; exit 1; }; done
	printf '%s\n' --timescale 1ns/1ps +define+FUNCTIONAL tb/model/vce_sram_read_pkg.sv tests/sram_model_tb.sv \
	  -work kit $(SRAM_KIT_FILES) -work own $(2) > $(1)/files.f
endef

# the two-port macro, then the single-port one
check-sram-model:
	$(require_simulator)
	$(call sram_model_files,$(CHECKS_BUILD)/sram_model,$(SRAM_OWN_MODELS))
	$(call check_simulate,$(CHECKS_BUILD)/sram_model,sram_model_config)
	grep "^sram model:" $(CHECKS_BUILD)/sram_model/sim.log
	$(call sram_model_files,$(CHECKS_BUILD)/sram_model_1p,$(SRAM_OWN_MODELS))
	$(call check_simulate,$(CHECKS_BUILD)/sram_model_1p,sram_model_1p_config)
	grep "^sram model 1p:" $(CHECKS_BUILD)/sram_model_1p/sim.log
	grep -q "^sram model: pass" $(CHECKS_BUILD)/sram_model/sim.log
	grep -q "^sram model 1p: pass" $(CHECKS_BUILD)/sram_model_1p/sim.log

# fault cases: copies of the two-port model with its read data one cycle late, or with the port A writes
# to address 3 dropped, and of the single-port model with its bit mask ignored, or returning the old entry
# on a write with a read
sram_fault_late_read := s/assign B_DOUT = b_out;/logic [31:0] b_late; always @(posedge b_clock) b_late <= b_out; assign B_DOUT = b_late;/
sram_fault_dropped_write := s/memory\[a_address\] <= a_word;/if (a_address != 3) memory[a_address] <= a_word;/
sram_fault_mask_ignored := s/a_word = (memory\[a_address\] & ~a_mask) | (a_data & a_mask);/a_word = a_data;/
sram_fault_old_entry := s/a_out <= a_word;/a_out <= memory[a_address];/

# $(1) fault case, $(2) the own model that it damages, $(3) bench configuration, $(4) the bench's messages
define sram_model_fault
	$(call sram_model_files,$(CHECKS_BUILD)/sram_model_$(1),$(subst $(2),$(CHECKS_BUILD)/sram_model_$(1)/model.sv,$(SRAM_OWN_MODELS)))
	sed '$(sram_fault_$(1))' $(2) > $(CHECKS_BUILD)/sram_model_$(1)/model.sv
	! cmp -s $(2) $(CHECKS_BUILD)/sram_model_$(1)/model.sv || { echo "check-sram-model: the $(1) fault did not apply"; exit 1; }
	if $(call sim_run,$(CHECKS_BUILD)/sram_model_$(1)/files.f,$(3),$(CHECKS_BUILD)/sram_model_$(1)/sim.log); then \
	  echo "check-sram-model: self-test fail: the $(1) model passed"; exit 1; fi
	grep -E "^$(4): [0-9]+ mismatches" $(CHECKS_BUILD)/sram_model_$(1)/sim.log
	grep -q -E "$(4): fail: [1-9][0-9]* mismatches" $(CHECKS_BUILD)/sram_model_$(1)/sim.log \
	  || { echo "check-sram-model: self-test fail: the $(1) model was not found unequal"; exit 1; }
	echo "check-sram-model: self-test pass: the $(1) model was found unequal"
endef

check-sram-model-selftest:
	$(require_simulator)
	$(call sram_model_fault,late_read,$(SRAM_OWN_MODEL),sram_model_config,sram model)
	$(call sram_model_fault,dropped_write,$(SRAM_OWN_MODEL),sram_model_config,sram model)
	$(call sram_model_fault,mask_ignored,$(SRAM_OWN_MODEL_1P),sram_model_1p_config,sram model 1p)
	$(call sram_model_fault,old_entry,$(SRAM_OWN_MODEL_1P),sram_model_1p_config,sram model 1p)

# power by group and unit of a sign-off run, against another run with POWER_BEFORE
POWER_RUN ?= $(SIGNOFF_OUT)/$(FLOW_TOP)
POWER_BEFORE ?=
POWER_BUILD ?= $(LEVEL_BUILD)/power
POWER_FAULTS := $(POWER_BUILD)/faults

power-breakdown:
	scripts/power_breakdown $(POWER_RUN) $(if $(POWER_BEFORE),--before $(POWER_BEFORE)) \
	  --out $(POWER_BUILD)/breakdown.rst --json $(POWER_BUILD)/breakdown.json

# $(1) case: a folder of links to the run's three inputs, of which the case then replaces one
define power_case
	rm -rf $(POWER_FAULTS)/$(1) && mkdir -p $(POWER_FAULTS)/$(1)/power $(POWER_FAULTS)/$(1)/layout
	for file in power/instances.tsv report.json layout/final.v; do \
	  test -r $(POWER_RUN)/$$file || { echo "power-breakdown: $(POWER_RUN)/$$file not found"; exit 1; }; \
	  ln -s $(abspath $(POWER_RUN))/$$file $(POWER_FAULTS)/$(1)/$$file; done
endef

# $(1) case, $(2) file in the case, $(3) command from the original on stdin to the damaged copy on stdout
define power_damage
	$(call power_case,$(1))
	rm $(POWER_FAULTS)/$(1)/$(2)
	$(3) < $(POWER_RUN)/$(2) > $(POWER_FAULTS)/$(1)/$(2)
	! cmp -s $(POWER_RUN)/$(2) $(POWER_FAULTS)/$(1)/$(2) || { echo "power-breakdown: the $(1) damage did not apply"; exit 1; }
endef

# report.json with power_mw times $(1)
power_scale = python3 -c 'import json, sys; report = json.load(sys.stdin); report["figures"]["power_mw"] *= $(1); json.dump(report, sys.stdout)'

# $(1) case, $(2) the message it must fail with
define power_expect_fail
	if scripts/power_breakdown $(POWER_FAULTS)/$(1) > $(POWER_FAULTS)/$(1).log 2>&1; then \
	  echo "power-breakdown: self-test fail: the $(1) case passed"; exit 1; fi
	grep -q -e '$(2)' $(POWER_FAULTS)/$(1).log && ! grep -q Traceback $(POWER_FAULTS)/$(1).log \
	  || { tail -5 $(POWER_FAULTS)/$(1).log; echo "power-breakdown: self-test fail: the $(1) case did not fail with '$(2)'"; exit 1; }
	echo "power-breakdown: self-test pass: $(1): $$(tail -1 $(POWER_FAULTS)/$(1).log)"
endef

power-breakdown-selftest:
	$(call power_case,intact)
	scripts/power_breakdown $(POWER_FAULTS)/intact > $(POWER_FAULTS)/intact.log 2>&1 \
	  || { tail -5 $(POWER_FAULTS)/intact.log; echo "power-breakdown: self-test fail: the undamaged copy failed"; exit 1; }
	$(call power_damage,truncated,power/instances.tsv,head -n 70000)
	$(call power_expect_fail,truncated,no row for instance)
	$(call power_damage,not_a_number,power/instances.tsv,sed '5000s/\t[^\t]*$$/\tnan/')
	$(call power_expect_fail,not_a_number,line 5000 does not parse)
	$(call power_damage,no_column,power/instances.tsv,sed 1s/leakage_w/leakage/)
	$(call power_expect_fail,no_column,no column leakage_w)
	$(call power_damage,extra_row,power/instances.tsv,sed '$$a extra_inverter\tsg13g2_inv_1\t0.0\t0.0\t1e-12\t1e-12')
	$(call power_expect_fail,extra_row,row extra_inverter (sg13g2_inv_1) names no instance)
	$(call power_damage,extra_instance,layout/final.v,sed 's/^endmodule/ sg13g2_inv_1 extra_inverter (.A(_00001_), .Y(extra_net));\n&/')
	$(call power_expect_fail,extra_instance,no row for instance extra_inverter)
	$(call power_damage,power_off,report.json,$(call power_scale,1.002))
	$(call power_expect_fail,power_off,report.json gives power_mw)
	$(call power_damage,power_near,report.json,$(call power_scale,1.0008))
	scripts/power_breakdown $(POWER_FAULTS)/power_near > $(POWER_FAULTS)/power_near.log 2>&1 \
	  || { tail -5 $(POWER_FAULTS)/power_near.log; echo "power-breakdown: self-test fail: power_mw 0.08 % off failed"; exit 1; }
	$(call power_damage,no_clock_port,layout/final.v,sed 's/\<reg_clk\>/reg_clock/g')
	$(call power_expect_fail,no_clock_port,clock port reg_clk is not an input)
	$(call power_case,no_netlist)
	rm $(POWER_FAULTS)/no_netlist/layout/final.v
	$(call power_expect_fail,no_netlist,final.v not found)
	echo "power-breakdown: self-test pass: 8 damaged copies failed, each with its message"

checks-selftest: scan-shift-selftest reset-x-check-selftest check-sram-model-selftest power-breakdown-selftest \
  spare-cells-selftest register-check-selftest scan-phase-selftest check-floorplan-selftest barred-cells-selftest \
  reset-arrivals-selftest base-layers-selftest clock-skew-selftest crosstalk-selftest

# arrival, spread, buffer chain, recovery and removal of each reset domain on the final layout,
# with the sign-off's extracted parasitics
RESET_ARRIVALS_DEF ?= $(FLOW_BUILD)/finish/$(FLOW_TOP).def
RESET_ARRIVALS_OUT ?= $(CHECKS_BUILD)/reset_arrivals
# minimum-delay budgets of the domains at the fast corner; each tree node's bound, by its cell,
# from the tree builder's table; and the reserve of the nodes that the builder keeps for the
# spare clusters, whose names end in their cluster's
RESET_ARRIVALS_MIN_DELAY ?= u_core_reset=$(RESET_TREE_RESERVE_MIN_DELAY) u_rx_frontend.u_path_reset=0.58 \
  u_rx_frontend.u_rx_reset=0.58 u_reg_reset=0.88
RESET_ARRIVALS_BOUNDS ?= $(RESET_TREE_BUFFERS) $(RESET_TREE_DELAY_BOUNDS)
RESET_ARRIVALS_RESERVE := --reserve-domain u_$(RESET_TREE_RESERVE_DOMAIN)_reset --reserve-pins $(RESET_TREE_RESERVE_PINS) \
  --reserve-wire $(RESET_TREE_RESERVE_WIRE)
RESET_ARRIVALS_ROOT_DELAY := u_core_reset=$(words $(RESET_TREE_ROOT_DELAY_core)) u_reg_reset=$(words $(RESET_TREE_ROOT_DELAY_reg)) \
  u_rx_frontend.u_path_reset=$(words $(RESET_TREE_ROOT_DELAY_path)) u_rx_frontend.u_rx_reset=$(words $(RESET_TREE_ROOT_DELAY_rx))
reset_arrivals = scripts/reset_arrivals --config $(SIGNOFF_CONFIG) --fanout $(RESET_TREE_FANOUT) --bounds $(RESET_ARRIVALS_BOUNDS) $(RESET_ARRIVALS_RESERVE) \
  --min-delay $(RESET_ARRIVALS_MIN_DELAY) --root-delay $(RESET_ARRIVALS_ROOT_DELAY) --def $(1) --out $(2)

.PHONY: reset-arrivals reset-arrivals-selftest
reset-arrivals: $(RESET_ARRIVALS_DEF)
	mkdir -p $(RESET_ARRIVALS_OUT)
	$(call reset_arrivals,$<,$(RESET_ARRIVALS_OUT)) --spef-dir $(CLOCK_SKEW_PARASITICS) $(if $(CHECK_CHANGE),--change $(CHECK_CHANGE)) \
	  > $(RESET_ARRIVALS_OUT)/log.txt 2>&1; \
	  status=$$?; cat $(RESET_ARRIVALS_OUT)/log.txt; exit $$status

# Copies of the final DEF with buffers spliced ahead of one flop's clear pin and with that pin cut
# off its net. Each must fail on that flop, which the copy as it is must not, all on placement
# estimates at the slow corner.
RESET_ARRIVALS_FAULT_SINK ?= u_buffer.read_select[7]$$_DFF_PP0_
RESET_ARRIVALS_SPLICE ?= 3
RESET_ARRIVALS_FAULTS := $(CHECKS_BUILD)/reset_arrivals_faults

# The intact copy under a table whose largest buffer's bound lies below the load of the core
# reset's root and under a minimum-delay budget above its least delay, each of which must fail for
# that domain, and under a change whose flop clear the layout leaves on its tie, which must fail on
# that pin.
RESET_ARRIVALS_FAULT_BOUND ?= 0.2
RESET_ARRIVALS_FAULT_BUDGET ?= 3.0
RESET_ARRIVALS_FAULT_SPARE ?= spare_c4r3_sdfrbp_1_0
RESET_ARRIVALS_FAULT_BOUNDS := $(wordlist 1,$(words $(wordlist 2,99,$(RESET_TREE_BUFFERS))),$(RESET_TREE_BUFFERS)) \
  $(RESET_ARRIVALS_FAULT_BOUND) $(RESET_TREE_DELAY_BOUNDS)

# A copy of the final DEF with the cell of one node kept for a spare cluster swapped for the
# smallest buffer of the builder's table, read with the sign-off's extracted parasitics of the
# layout as the report reads them (the copy moves no wire, so they are the copy's too), must fail
# on that node at the slow corner, over its cell's bound and short of its reserve, where the layout
# as it is passes that node.
RESET_ARRIVALS_FAULT_NODE ?= reset_core_1_c5r3
RESET_ARRIVALS_FAULT_CELL ?= $(firstword $(RESET_TREE_BUFFERS))

define reset_arrivals_limit
	scripts/reset_arrivals --config $(SIGNOFF_CONFIG) --fanout $(RESET_TREE_FANOUT) $(2) --def $< --out $(RESET_ARRIVALS_FAULTS)/$(1) \
	  > $(RESET_ARRIVALS_FAULTS)/$(1).log 2>&1 && { echo 'reset-arrivals: self-test fail: the $(1) case passed'; exit 1; }; \
	  grep '^FAIL .*u_core_reset.*$(3)' $(RESET_ARRIVALS_FAULTS)/$(1).log \
	  || { echo 'reset-arrivals: self-test fail: the $(1) case did not fail $(3)'; exit 1; }
	@echo 'reset-arrivals: self-test pass: the $(1) case failed $(3)'
endef

define reset_arrivals_fault
	$(call reset_arrivals,$(RESET_ARRIVALS_FAULTS)/$(1).def,$(RESET_ARRIVALS_FAULTS)/$(1)) --corners slow \
	  > $(RESET_ARRIVALS_FAULTS)/$(1).log 2>&1 && { echo 'reset-arrivals: self-test fail: the $(1) copy passed'; exit 1; }; \
	  grep '^FAIL' $(RESET_ARRIVALS_FAULTS)/$(1).log | grep -F '$(RESET_ARRIVALS_FAULT_SINK)' \
	  || { echo 'reset-arrivals: self-test fail: the $(1) copy did not fail on $(RESET_ARRIVALS_FAULT_SINK)'; exit 1; }
	@echo 'reset-arrivals: self-test pass: the $(1) copy failed on $(RESET_ARRIVALS_FAULT_SINK)'
endef

reset-arrivals-selftest: $(RESET_ARRIVALS_DEF)
	rm -rf $(RESET_ARRIVALS_FAULTS) && mkdir -p $(RESET_ARRIVALS_FAULTS)
	$(call reset_arrivals,$<,$(RESET_ARRIVALS_FAULTS)/intact) --corners slow > $(RESET_ARRIVALS_FAULTS)/intact.log 2>&1; \
	  tail -1 $(RESET_ARRIVALS_FAULTS)/intact.log; \
	  ! grep '^FAIL' $(RESET_ARRIVALS_FAULTS)/intact.log | grep -F '$(RESET_ARRIVALS_FAULT_SINK)' \
	  || { echo 'reset-arrivals: self-test fail: the intact copy fails on $(RESET_ARRIVALS_FAULT_SINK) already'; exit 1; }
	scripts/reset_def_fault --def $< --out $(RESET_ARRIVALS_FAULTS)/splice.def --sink '$(RESET_ARRIVALS_FAULT_SINK)' \
	  --splice $(RESET_ARRIVALS_SPLICE)
	$(call reset_arrivals_fault,splice)
	scripts/reset_def_fault --def $< --out $(RESET_ARRIVALS_FAULTS)/cut.def --sink '$(RESET_ARRIVALS_FAULT_SINK)'
	$(call reset_arrivals_fault,cut)
	$(call reset_arrivals_limit,bound,--bounds $(RESET_ARRIVALS_FAULT_BOUNDS) --corners slow,reset_core_root .* over the bound)
	$(call reset_arrivals_limit,budget,--min-delay u_core_reset=$(RESET_ARRIVALS_FAULT_BUDGET) --corners fast,under the minimum-delay budget)
	echo 'move $(RESET_ARRIVALS_FAULT_SPARE)/RESET_B reset_core_1_$(word 2,$(subst _, ,$(RESET_ARRIVALS_FAULT_SPARE)))/X' \
	  > $(RESET_ARRIVALS_FAULTS)/unmade.edits
	$(call reset_arrivals,$<,$(RESET_ARRIVALS_FAULTS)/unmade) --corners slow --change $(RESET_ARRIVALS_FAULTS)/unmade.edits \
	  > $(RESET_ARRIVALS_FAULTS)/unmade.log 2>&1 && { echo 'reset-arrivals: self-test fail: the unmade change passed'; exit 1; }; \
	  grep '^FAIL slow: $(RESET_ARRIVALS_FAULT_SPARE)/RESET_B, which the change connects, is in no reset domain' \
	  $(RESET_ARRIVALS_FAULTS)/unmade.log || { echo 'reset-arrivals: self-test fail: the unmade change did not fail on its pin'; exit 1; }
	@echo 'reset-arrivals: self-test pass: the unmade change failed on $(RESET_ARRIVALS_FAULT_SPARE)/RESET_B'
	$(call reset_arrivals,$<,$(RESET_ARRIVALS_FAULTS)/kept) --corners slow --spef-dir $(CLOCK_SKEW_PARASITICS) \
	  > $(RESET_ARRIVALS_FAULTS)/kept.log 2>&1; \
	  grep '^slow .* cluster .*: $(RESET_ARRIVALS_FAULT_NODE) ' $(RESET_ARRIVALS_FAULTS)/kept.log \
	  || { echo 'reset-arrivals: self-test fail: $(RESET_ARRIVALS_FAULT_NODE) is no node kept for a cluster'; exit 1; }; \
	  ! grep '^FAIL .*$(RESET_ARRIVALS_FAULT_NODE) ' $(RESET_ARRIVALS_FAULTS)/kept.log \
	  || { echo 'reset-arrivals: self-test fail: the layout as it is fails on $(RESET_ARRIVALS_FAULT_NODE) already'; exit 1; }
	scripts/reset_def_fault --def $< --out $(RESET_ARRIVALS_FAULTS)/downsized.def --node $(RESET_ARRIVALS_FAULT_NODE) \
	  --cell $(RESET_ARRIVALS_FAULT_CELL)
	$(call reset_arrivals,$(RESET_ARRIVALS_FAULTS)/downsized.def,$(RESET_ARRIVALS_FAULTS)/downsized) --corners slow \
	  --spef-dir $(CLOCK_SKEW_PARASITICS) > $(RESET_ARRIVALS_FAULTS)/downsized.log 2>&1 \
	  && { echo 'reset-arrivals: self-test fail: the downsized copy passed'; exit 1; }; \
	  grep '^FAIL slow u_core_reset: tree node $(RESET_ARRIVALS_FAULT_NODE) ($(RESET_ARRIVALS_FAULT_CELL)) drives .* over the bound of its cell' \
	  $(RESET_ARRIVALS_FAULTS)/downsized.log \
	  && grep '^FAIL slow u_core_reset: kept node $(RESET_ARRIVALS_FAULT_NODE) ($(RESET_ARRIVALS_FAULT_CELL)) keeps .* under the reserve' \
	  $(RESET_ARRIVALS_FAULTS)/downsized.log \
	  || { echo 'reset-arrivals: self-test fail: the downsized copy did not fail on $(RESET_ARRIVALS_FAULT_NODE)'; exit 1; }
	@echo 'reset-arrivals: self-test pass: the copy with $(RESET_ARRIVALS_FAULT_NODE) downsized to $(RESET_ARRIVALS_FAULT_CELL) failed its bound and its reserve'

# An ECO layout against its base: every component, and every layer below Metal1 by XOR. Every
# other layer is compared too and reported as a mask to remake or equal, without a verdict.
BASE_LAYERS_DEF ?= $(FLOW_BUILD)/finish/$(FLOW_TOP).def
BASE_LAYERS_GDS ?= $(FLOW_BUILD)/gds/$(FLOW_TOP).gds
BASE_LAYERS_ECO ?= build/metal_eco/trial_revision
BASE_LAYERS_FAULTS := $(CHECKS_BUILD)/base_layers_faults
base_layers = scripts/base_layers --base-def $(BASE_LAYERS_DEF) --base-gds $(BASE_LAYERS_GDS) --def $(1) --gds $(2) \
  --threads $(TOOL_THREADS)

.PHONY: base-layers base-layers-selftest
base-layers:
	mkdir -p $(BASE_LAYERS_ECO)
	$(call base_layers,$(BASE_LAYERS_ECO)/$(FLOW_TOP).def,$(BASE_LAYERS_ECO)/$(FLOW_TOP).gds) > $(BASE_LAYERS_ECO)/base_layers.log 2>&1; \
	  status=$$?; cat $(BASE_LAYERS_ECO)/base_layers.log; exit $$status

# Damaged copies of the base DEF, each merged to GDS as the flow merges it: one spare inverter
# (or the first inverter, on a layout without spares) resized to sg13g2_inv_2, and one buffer
# added over the first fill cell.
base_layers_resize = import re, sys; text = open(sys.argv[1]).read(); \
  pattern = r'^(\s*- spare\S* )sg13g2_inv_1 ' if re.search(r'^\s*- spare\S* sg13g2_inv_1 ', text, re.M) else r'^(\s*- \S+ )sg13g2_inv_1 '; \
  text, count = re.subn(pattern, r'\1sg13g2_inv_2 ', text, count=1, flags=re.M); \
  count == 1 or sys.exit('no sg13g2_inv_1 to resize'); open(sys.argv[2], 'w').write(text)
base_layers_buffer = import re, sys; text = open(sys.argv[1]).read(); \
  fill = re.search(r'^\s*- \S+ sg13g2_fill_\d+ .*?(PLACED|FIXED) \( (\d+) (\d+) \) (\S+) ;', text, re.M) or sys.exit('no fill cell'); \
  line = f'    - base_layers_extra_buffer sg13g2_buf_1 + PLACED ( {fill.group(2)} {fill.group(3)} ) {fill.group(4)} ;'; \
  head = re.search(r'^COMPONENTS (\d+) ;\n', text, re.M); \
  text = text[:head.start()] + f'COMPONENTS {int(head.group(1)) + 1} ;\n' + line + '\n' + text[head.end():]; \
  open(sys.argv[2], 'w').write(text)

# $(1) case: the check on its copy must fail, on a component and on a front-end layer, and the
# report must name Activ and Metal1 among the masks to remake
define base_layers_fault
	python3 -c "$(base_layers_$(1))" $(BASE_LAYERS_DEF) $(BASE_LAYERS_FAULTS)/$(1).def
	$(call gds_merge,$(BASE_LAYERS_FAULTS)/$(1).def,$(BASE_LAYERS_FAULTS)/$(1).gds,$(BASE_LAYERS_FAULTS)/$(1).gds.log)
	if $(call base_layers,$(BASE_LAYERS_FAULTS)/$(1).def,$(BASE_LAYERS_FAULTS)/$(1).gds) > $(BASE_LAYERS_FAULTS)/$(1).log 2>&1; then \
	  cat $(BASE_LAYERS_FAULTS)/$(1).log; echo "base-layers: self-test fail: the $(1) copy passed"; exit 1; fi
	grep -E "^base_layers: component .*($(2))" $(BASE_LAYERS_FAULTS)/$(1).log \
	  || { cat $(BASE_LAYERS_FAULTS)/$(1).log; echo "base-layers: self-test fail: the $(1) copy did not fail on its component"; exit 1; }
	grep -E "^base_layers: GDS Activ.drawing .* XOR [1-9]" $(BASE_LAYERS_FAULTS)/$(1).log \
	  || { cat $(BASE_LAYERS_FAULTS)/$(1).log; echo "base-layers: self-test fail: the $(1) copy did not fail on Activ"; exit 1; }
	grep -E "^base_layers: masks to remake: .*Activ.drawing 1/0" $(BASE_LAYERS_FAULTS)/$(1).log | grep "Metal1.drawing 8/0" \
	  || { cat $(BASE_LAYERS_FAULTS)/$(1).log; echo "base-layers: self-test fail: the $(1) copy's masks to remake lack Activ or Metal1"; exit 1; }
	! grep -q Traceback $(BASE_LAYERS_FAULTS)/$(1).log
	echo "base-layers: self-test pass: $(1): $$(tail -1 $(BASE_LAYERS_FAULTS)/$(1).log)"
endef

# The base's DEF merged again must pass first, since the damaged copies are merged the same way.
base-layers-selftest:
	rm -rf $(BASE_LAYERS_FAULTS) && mkdir -p $(BASE_LAYERS_FAULTS)
	cp $(BASE_LAYERS_DEF) $(BASE_LAYERS_FAULTS)/intact.def
	$(call gds_merge,$(BASE_LAYERS_FAULTS)/intact.def,$(BASE_LAYERS_FAULTS)/intact.gds,$(BASE_LAYERS_FAULTS)/intact.gds.log)
	$(call base_layers,$(BASE_LAYERS_FAULTS)/intact.def,$(BASE_LAYERS_FAULTS)/intact.gds) > $(BASE_LAYERS_FAULTS)/intact.log 2>&1 \
	  || { cat $(BASE_LAYERS_FAULTS)/intact.log; echo "base-layers: self-test fail: the intact copy failed"; exit 1; }
	grep -x "base_layers: masks to remake: none" $(BASE_LAYERS_FAULTS)/intact.log \
	  || { cat $(BASE_LAYERS_FAULTS)/intact.log; echo "base-layers: self-test fail: the intact copy has masks to remake"; exit 1; }
	$(call base_layers_fault,resize,master sg13g2_inv_1 -> sg13g2_inv_2)
	$(call base_layers_fault,buffer,base_layers_extra_buffer \(sg13g2_buf_1\) added)
	echo "base-layers: self-test pass: the intact copy passed and both damaged copies failed"

# spare cells, revision partners, decaps and area of the final layout
CHECK_SPARES_DEF ?= $(FLOW_BUILD)/finish/$(FLOW_TOP).def
CHECK_SPARES_OUT ?= $(CHECKS_BUILD)/spare_cells
# the release of each core reset tree node at the fast corner, from make reset-arrivals on the same layout
CHECK_SPARES_RESET_NODES ?= $(RESET_ARRIVALS_OUT)/func_fast.tsv.nodes
CHECK_SPARES_RESET_BUDGET := $(patsubst u_core_reset=%,%,$(filter u_core_reset=%,$(RESET_ARRIVALS_MIN_DELAY)))
spare_cells = scripts/spare_cells --def $(1) --settings $(LEVEL_SETTINGS) --plan $(FLOW_BUILD)/detail/spares.tsv \
  --kept $(FLOW_BUILD)/finish/spares_kept.tsv --placed $(FLOW_BUILD)/detail/$(FLOW_TOP).def \
  --lef $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS) --liberty $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --cdl $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl \
  --models $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/models/sg13g2_moslv_parm.lib \
  --reset-nodes $(CHECK_SPARES_RESET_NODES) --reset-budget $(CHECK_SPARES_RESET_BUDGET) --fanout $(RESET_TREE_FANOUT) \
  --free-loads $(SPARE_FREE_LOADS) --bound-reach $(SPARE_BOUND_REACH) --leaf-reach $(SPARE_LEAF_REACH) \
  --node-reach $(SPARE_NODE_REACH)

.PHONY: spare-cells spare-cells-selftest
spare-cells: $(CHECK_SPARES_DEF)
	mkdir -p $(CHECK_SPARES_OUT)
	$(call spare_cells,$<) $(if $(CHECK_CHANGE),--change $(CHECK_CHANGE)) --json $(CHECK_SPARES_OUT)/spare_cells.json > $(CHECK_SPARES_OUT)/log.txt 2>&1; \
	  status=$$?; cat $(CHECK_SPARES_OUT)/log.txt; exit $$status

# Copies of the final DEF with one spare removed, one cluster moved 600 um east and one revision
# partner removed. Each must fail with its own message, and the copy as it is must pass. So must
# the change with one more line, which names a spare that the layout leaves unused, and a node
# table that has one load less at a node than the layout. Room for a later change: one bounded
# cluster with every qualifying core_clk leaf within reach filled to the fanout limit (a DEF copy),
# and the same cluster with every qualifying core reset node within reach made full (a node table
# copy whose slow loads are raised past their bounds), each failing on that cluster. One leaf or
# node alone would prove little where a cluster has several in reach.
CHECK_SPARES_FAULTS := $(CHECKS_BUILD)/spare_cells_faults
CHECK_SPARES_FAULT_CELL ?= spare_c4r3_nand2_1_0
CHECK_SPARES_FAULT_CLUSTER ?= c4r3
CHECK_SPARES_FAULT_PARTNER ?= spare_revision_2_tiehi
CHECK_SPARES_FAULT_UNUSED ?= spare_c4r3_inv_1_0
CHECK_SPARES_FAULT_NODE ?= reset_core_2_30
CHECK_SPARES_ROOM_CLUSTER ?= c3r2
spare_fault_removed = sed '/^ *- $(CHECK_SPARES_FAULT_CELL) /d'
spare_fault_moved = python3 -c 'import re, sys; \
  shift = lambda m: m.group(1) + str(int(m.group(2)) + 600000) + m.group(3); \
  sys.stdout.write(re.sub(r"^( *- spare_$(CHECK_SPARES_FAULT_CLUSTER)_\S+ \S+ \+ \w+ \( )(\d+)( )", shift, sys.stdin.read(), flags=re.M))'
spare_fault_partner = sed '/^ *- $(CHECK_SPARES_FAULT_PARTNER) /d'

# $(1) case, $(2) the check's command, $(3) the message it must fail with
define spare_cells_expect_fail
	if $(2) > $(CHECK_SPARES_FAULTS)/$(1).log 2>&1; then \
	  echo "spare-cells: self-test fail: the $(1) copy passed"; exit 1; fi
	grep -q -e '$(3)' $(CHECK_SPARES_FAULTS)/$(1).log && ! grep -q Traceback $(CHECK_SPARES_FAULTS)/$(1).log \
	  || { tail -5 $(CHECK_SPARES_FAULTS)/$(1).log; echo "spare-cells: self-test fail: the $(1) copy did not fail with '$(3)'"; exit 1; }
	echo "spare-cells: self-test pass: $(1): $$(grep -m1 -e '$(3)' $(CHECK_SPARES_FAULTS)/$(1).log)"
endef

# $(1) case, $(2) damage command from the DEF on stdin, $(3) the message it must fail with
define spare_cells_fault
	$(2) < $(CHECK_SPARES_DEF) > $(CHECK_SPARES_FAULTS)/$(1).def
	! cmp -s $(CHECK_SPARES_DEF) $(CHECK_SPARES_FAULTS)/$(1).def || { echo "spare-cells: the $(1) damage did not apply"; exit 1; }
	$(call spare_cells_expect_fail,$(1),$(call spare_cells,$(CHECK_SPARES_FAULTS)/$(1).def) $(if $(CHECK_CHANGE),--change $(CHECK_CHANGE)),$(3))
endef

spare-cells-selftest: $(CHECK_SPARES_DEF)
	rm -rf $(CHECK_SPARES_FAULTS) && mkdir -p $(CHECK_SPARES_FAULTS)
	$(call spare_cells,$<) $(if $(CHECK_CHANGE),--change $(CHECK_CHANGE)) --json $(CHECK_SPARES_FAULTS)/intact.json \
	  > $(CHECK_SPARES_FAULTS)/intact.log 2>&1 \
	  || { tail -5 $(CHECK_SPARES_FAULTS)/intact.log; echo "spare-cells: self-test fail: the intact copy failed"; exit 1; }
	$(call spare_cells_fault,removed,$(spare_fault_removed),^FAIL $(CHECK_SPARES_FAULT_CELL): planned sg13g2_nand2_1, found no instance)
	$(call spare_cells_fault,moved,$(spare_fault_moved),^FAIL cluster $(CHECK_SPARES_FAULT_CLUSTER): a cell stands)
	$(call spare_cells_fault,partner,$(spare_fault_partner),^FAIL revision bit 2: no partner tie)
	{ $(if $(CHECK_CHANGE),cat $(CHECK_CHANGE);) echo 'move $(CHECK_SPARES_FAULT_UNUSED)/A spare_c4r3_nand2_1_1/Y'; } \
	  > $(CHECK_SPARES_FAULTS)/unused.edits
	$(call spare_cells_expect_fail,unused,$(call spare_cells,$<) --change $(CHECK_SPARES_FAULTS)/unused.edits,^FAIL $(CHECK_SPARES_FAULT_UNUSED): the change uses it$(comma) but the layout has it unused)
	awk -F '\t' -v OFS='\t' '$$2 == "$(CHECK_SPARES_FAULT_NODE)" { $$6 = $$6 - 1 } { print }' $(CHECK_SPARES_RESET_NODES) \
	  > $(CHECK_SPARES_FAULTS)/nodes.tsv
	! cmp -s $(CHECK_SPARES_RESET_NODES) $(CHECK_SPARES_FAULTS)/nodes.tsv || { echo "spare-cells: the node damage did not apply"; exit 1; }
	$(call spare_cells_expect_fail,nodes,$(call spare_cells,$<) $(if $(CHECK_CHANGE),--change $(CHECK_CHANGE)) \
	  --reset-nodes $(CHECK_SPARES_FAULTS)/nodes.tsv,node $(CHECK_SPARES_FAULT_NODE) has .* loads there and .* in this layout)
	scripts/spare_cells_fault leaves --json $(CHECK_SPARES_FAULTS)/intact.json --cluster $(CHECK_SPARES_ROOM_CLUSTER) \
	  --source $< --out $(CHECK_SPARES_FAULTS)/full_leaves.def --fanout $(RESET_TREE_FANOUT) > $(CHECK_SPARES_FAULTS)/full_leaves.txt
	cat $(CHECK_SPARES_FAULTS)/full_leaves.txt
	$(call spare_cells_expect_fail,full_leaves,$(call spare_cells,$(CHECK_SPARES_FAULTS)/full_leaves.def) \
	  $(if $(CHECK_CHANGE),--change $(CHECK_CHANGE)),^FAIL cluster $(CHECK_SPARES_ROOM_CLUSTER) (bounded.*): no ungated core_clk leaf)
	scripts/spare_cells_fault nodes --json $(CHECK_SPARES_FAULTS)/intact.json --cluster $(CHECK_SPARES_ROOM_CLUSTER) \
	  --source $(CHECK_SPARES_RESET_NODES) --out $(CHECK_SPARES_FAULTS)/full_nodes.tsv > $(CHECK_SPARES_FAULTS)/full_nodes.txt
	cat $(CHECK_SPARES_FAULTS)/full_nodes.txt
	$(call spare_cells_expect_fail,full_nodes,$(call spare_cells,$<) $(if $(CHECK_CHANGE),--change $(CHECK_CHANGE)) \
	  --reset-nodes $(CHECK_SPARES_FAULTS)/full_nodes.tsv,^FAIL cluster $(CHECK_SPARES_ROOM_CLUSTER) (bounded.*): no u_core_reset node)
	echo "spare-cells: self-test pass: 3 damaged copies, a change that names an unused spare, a node table of another layout, and cluster $(CHECK_SPARES_ROOM_CLUSTER) with its leaves and its reset nodes full failed, each with its message"

# Every register of the synthesized netlist against the final netlist, by name: the same cell kind
# apart from the scan twin and the drive strength, the same clear and set connection and loads on
# the same ones of Q and Q_N. Only the layout's spare flops may be new.
REGISTER_CHECK_SYNTH ?= $(SYNTH_NETLIST)
REGISTER_CHECK_FINAL ?= $(FLOW_BUILD)/finish/$(FLOW_TOP).v
REGISTER_CHECK_OUT ?= $(CHECKS_BUILD)/register_check
REGISTER_CHECK_ADDED := spare_*
register_check = scripts/register_check --synth $(1) --final $(2) --liberty $(FLOW_SLOW_LIBS) --added '$(REGISTER_CHECK_ADDED)'

.PHONY: register-check register-check-selftest
register-check: $(FLOW_BUILD)/finish/$(FLOW_TOP).def
	mkdir -p $(REGISTER_CHECK_OUT)
	$(call register_check,$(REGISTER_CHECK_SYNTH),$(REGISTER_CHECK_FINAL)) --report $(REGISTER_CHECK_OUT)/registers.tsv \
	  > $(REGISTER_CHECK_OUT)/log.txt 2>&1; status=$$?; cat $(REGISTER_CHECK_OUT)/log.txt; exit $$status

# The flow's stop after the finish stage: the GDS is merged only once the check has passed on the
# finish stage's netlist, and a failed check leaves no result, so that make runs it again. The
# scan stage's port check runs on that netlist too, since the repairs after it may not put an
# inverter between a port register and its pin.
$(FLOW_BUILD)/finish/register_check.txt: $(FLOW_BUILD)/finish/$(FLOW_TOP).def $(SYNTH_NETLIST) scripts/register_check \
  flow/scan_phase.tcl flow/scan.tcl flow/trace.tcl
	$(call register_check,$(SYNTH_NETLIST),$(FLOW_BUILD)/finish/$(FLOW_TOP).v) --report $(@D)/registers.tsv > $@.partial 2>&1; \
	  status=$$?; grep "^register_check: \(pass\|fail\|ERROR\)" $@.partial; test $$status -eq 0 || { grep FAIL $@.partial | head -20; exit 1; }
	rm -rf $(@D)/port_drive && mkdir -p $(@D)/port_drive
	$(call pnr_run,flow/scan_phase.tcl,$(FLOW_BUILD)/finish/$(FLOW_TOP).v,$(@D)/port_drive) \
	  || { grep "^scan" $(@D)/port_drive/log.txt | head -20; tail -3 $(@D)/port_drive/log.txt; exit 1; }
	grep "^scan:" $(@D)/port_drive/log.txt
	mv $@.partial $@

# Copies of the final netlist with one output port register, which drives its pin from Q_N, turned
# by scripts/register_turn: moved to Q with an inverter after it, and turned back into the barred
# set-and-clear scan flop that stores its own value. The check must fail on that register for its
# loads, and on the barred copy also for its cell and its clear and set, and pass on the netlist
# as it is.
REGISTER_CHECK_FAULT ?= u_tx.pcs_word[10]$$_DFF_PP1_
REGISTER_CHECK_FAULTS := $(CHECKS_BUILD)/register_check_faults
REGISTER_CHECK_MESSAGES_q_to_inverter := ": loads on Q_N in synthesis, on Q in the final netlist"
REGISTER_CHECK_MESSAGES_barred := ": cell sg13g2_dfrbp_1 in synthesis, sg13g2_sdfbbp_1 in the final netlist" \
  ": clear and set RESET_B signal in synthesis, RESET_B tied 1, SET_B signal in the final netlist" \
  ": loads on Q_N in synthesis, on Q in the final netlist"

# $(1) style of the turned copy
define register_check_fault
	scripts/register_turn --netlist $(REGISTER_CHECK_FINAL) --register '$(REGISTER_CHECK_FAULT)' --style $(1) \
	  --out $(REGISTER_CHECK_FAULTS)/$(1).v
	if $(call register_check,$(REGISTER_CHECK_SYNTH),$(REGISTER_CHECK_FAULTS)/$(1).v) > $(REGISTER_CHECK_FAULTS)/$(1).log 2>&1; then \
	  echo "register-check: self-test fail: the $(1) copy passed"; exit 1; fi
	! grep -q Traceback $(REGISTER_CHECK_FAULTS)/$(1).log
	for what in $(REGISTER_CHECK_MESSAGES_$(1)); do \
	  grep -F 'register_check: FAIL $(REGISTER_CHECK_FAULT)'"$$what" $(REGISTER_CHECK_FAULTS)/$(1).log \
	  || { tail -5 $(REGISTER_CHECK_FAULTS)/$(1).log; echo "register-check: self-test fail: the $(1) copy did not fail with '$$what'"; exit 1; }; done
endef

register-check-selftest: $(FLOW_BUILD)/finish/$(FLOW_TOP).def
	rm -rf $(REGISTER_CHECK_FAULTS) && mkdir -p $(REGISTER_CHECK_FAULTS)
	$(call register_check,$(REGISTER_CHECK_SYNTH),$(REGISTER_CHECK_FINAL)) > $(REGISTER_CHECK_FAULTS)/intact.log 2>&1 \
	  || { tail -5 $(REGISTER_CHECK_FAULTS)/intact.log; echo "register-check: self-test fail: the intact netlist failed"; exit 1; }
	$(call register_check_fault,q_to_inverter)
	$(call register_check_fault,barred)
	@echo 'register-check: self-test pass: the intact netlist passed and the q_to_inverter and barred copies failed on $(REGISTER_CHECK_FAULT)'

# Every netlist and DEF of the flow against the cells that the settings bar, a check that each
# stage runs on what it writes. The final netlist and DEF must pass, and copies with the port
# register REGISTER_CHECK_FAULT turned back into the barred flop (the netlist by register_turn,
# the DEF by its cell name) must fail naming it, as must a copy of the settings whose extra spare
# kit holds the barred flop.
BARRED_CELLS_NETLIST ?= $(FLOW_BUILD)/finish/$(FLOW_TOP).v
BARRED_CELLS_DEF ?= $(FLOW_BUILD)/finish/$(FLOW_TOP).def
BARRED_CELLS_FAULTS := $(CHECKS_BUILD)/barred_cells_faults
BARRED_CELLS_FAULT_CELL := $(firstword $(FLOW_BARRED_CELLS))
barred_cells_def = import re, sys; text = open(sys.argv[1]).read(); \
  name = re.sub(r'([][])', lambda m: chr(92) + m.group(1), sys.argv[2]); \
  text, count = re.subn(r'^( *- ' + re.escape(name) + r' )sg13g2_\w+ ', lambda m: m.group(1) + sys.argv[3] + ' ', text, count=1, flags=re.M); \
  count == 1 or sys.exit(f'no component {sys.argv[2]}'); open(sys.argv[4], 'w').write(text)

# $(1) case, $(2) the check's arguments, $(3) the message it must fail with
define barred_cells_expect_fail
	if scripts/barred_cells $(2) > $(BARRED_CELLS_FAULTS)/$(1).log 2>&1; then \
	  cat $(BARRED_CELLS_FAULTS)/$(1).log; echo "barred-cells: self-test fail: the $(1) copy passed"; exit 1; fi
	grep -F 'barred_cells: FAIL $(3)' $(BARRED_CELLS_FAULTS)/$(1).log && ! grep -q Traceback $(BARRED_CELLS_FAULTS)/$(1).log \
	  || { cat $(BARRED_CELLS_FAULTS)/$(1).log; echo "barred-cells: self-test fail: the $(1) copy did not fail with '$(3)'"; exit 1; }
endef

.PHONY: barred-cells barred-cells-selftest
barred-cells: $(BARRED_CELLS_DEF)
	scripts/barred_cells --settings $(LEVEL_SETTINGS) $(BARRED_CELLS_NETLIST) $(BARRED_CELLS_DEF)

barred-cells-selftest: $(BARRED_CELLS_DEF)
	rm -rf $(BARRED_CELLS_FAULTS) && mkdir -p $(BARRED_CELLS_FAULTS)
	scripts/barred_cells --settings $(LEVEL_SETTINGS) $(BARRED_CELLS_NETLIST) $(BARRED_CELLS_DEF) > $(BARRED_CELLS_FAULTS)/intact.log 2>&1 \
	  || { cat $(BARRED_CELLS_FAULTS)/intact.log; echo "barred-cells: self-test fail: the final netlist and DEF failed"; exit 1; }
	tail -1 $(BARRED_CELLS_FAULTS)/intact.log
	scripts/register_turn --netlist $(BARRED_CELLS_NETLIST) --register '$(REGISTER_CHECK_FAULT)' --style barred \
	  --out $(BARRED_CELLS_FAULTS)/barred.v
	$(call barred_cells_expect_fail,netlist,--settings $(LEVEL_SETTINGS) $(BARRED_CELLS_FAULTS)/barred.v,$(BARRED_CELLS_FAULTS)/barred.v: $(REGISTER_CHECK_FAULT) is a $(BARRED_CELLS_FAULT_CELL))
	python3 -c "$(barred_cells_def)" $(BARRED_CELLS_DEF) '$(REGISTER_CHECK_FAULT)' $(BARRED_CELLS_FAULT_CELL) $(BARRED_CELLS_FAULTS)/barred.def
	$(call barred_cells_expect_fail,def,--settings $(LEVEL_SETTINGS) $(BARRED_CELLS_FAULTS)/barred.def,$(BARRED_CELLS_FAULTS)/barred.def: $(REGISTER_CHECK_FAULT) is a $(BARRED_CELLS_FAULT_CELL))
	sed 's/^export SPARE_EXTRA_KIT := /&$(BARRED_CELLS_FAULT_CELL) /' $(LEVEL_SETTINGS) > $(BARRED_CELLS_FAULTS)/config.mk
	$(call barred_cells_expect_fail,settings,--settings $(BARRED_CELLS_FAULTS)/config.mk,$(BARRED_CELLS_FAULTS)/config.mk: SPARE_EXTRA_KIT names $(BARRED_CELLS_FAULT_CELL))
	@echo 'barred-cells: self-test pass: the final netlist and DEF passed, and the netlist and DEF with $(REGISTER_CHECK_FAULT) turned into $(BARRED_CELLS_FAULT_CELL) and the settings with it in a spare kit failed'

# Crosstalk glitches on the clock and reset tree nets, by circuit simulation of the extracted
# layout with the kit's transistor models: every net that the router's estimate names and the
# most coupled clock and reset tree net of each domain, at the slow and the fast corner, each
# through its tree to a flop. The RC rules are the kit's own set with a coupling capacitance at
# every spacing (scripts/glitch_sim.rst says why).
GLITCH_DEF ?= $(FLOW_BUILD)/finish/$(FLOW_TOP).def
GLITCH_CROSSTALK ?= $(CROSSTALK_OUT)/crosstalk.tsv
GLITCH_OUT ?= $(CHECKS_BUILD)/glitch
GLITCH_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.nom.magic.rules
GLITCH_CORNERS ?= slow fast
# the nets of the self-test's bad inputs
GLITCH_BAD_NETS ?= reset_core_root_net clknet_4_11__f_rx_clk
GLITCH_KIT := --pdk-root $(PDK_ROOT) --models $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/models \
  --cells $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice --liberty $(firstword $(FLOW_SLOW_LIBS)) \
  --corners $(GLITCH_CORNERS) --threads $(TOOL_THREADS)
glitch_run = scripts/glitch_sim run --prepared $(GLITCH_OUT)/prepared --crosstalk $(GLITCH_CROSSTALK) $(GLITCH_KIT)
GLITCH_FAULTS := $(GLITCH_OUT)/faults

$(GLITCH_OUT)/prepared/slews_fast.tsv: $(GLITCH_DEF) scripts/glitch_sim.tcl scripts/glitch_sim
	rm -rf $(GLITCH_OUT)/prepared && mkdir -p $(GLITCH_OUT)/prepared
	scripts/glitch_sim prepare --def $(GLITCH_DEF) --out $(GLITCH_OUT)/prepared --rules $(GLITCH_RULES) \
	  --sdc $(FLOW_SDC) --slow-libs $(FLOW_SLOW_LIBS) --fast-libs $(FLOW_FAST_LIBS) --threads $(TOOL_THREADS)

.PHONY: glitch glitch-selftest
glitch: $(GLITCH_OUT)/prepared/slews_fast.tsv $(GLITCH_CROSSTALK)
	$(glitch_run) --out $(GLITCH_OUT)/layout > $(GLITCH_OUT)/layout.log 2>&1; status=$$?; cat $(GLITCH_OUT)/layout.log; exit $$status

# The check must fail on each bad input with a flop flipped in every case, or the simulation is
# wrong: the net that the router names, and a clock net whose flops hold D opposite to Q. It must
# also fail where the kit's models are missing, and where ngspice cannot load them (a models
# folder whose corner library is empty, beside a copy of the kit's start-up file).
glitch_bad_input = if $(glitch_run) --out $(GLITCH_FAULTS)/bad_$(1) --bad-input $(1) > $(GLITCH_FAULTS)/bad_$(1).log 2>&1; then \
  cat $(GLITCH_FAULTS)/bad_$(1).log; echo "glitch: self-test fail: the bad input $(1) flipped no flop, so the simulation is wrong"; exit 1; fi; \
  cat $(GLITCH_FAULTS)/bad_$(1).log; grep -q -E "^glitch: fail: a flop flips in ([0-9]+) of \1 cases" $(GLITCH_FAULTS)/bad_$(1).log \
  || { echo "glitch: self-test fail: the bad input $(1) did not flip a flop in every case"; exit 1; }

glitch-selftest: $(GLITCH_OUT)/prepared/slews_fast.tsv $(GLITCH_CROSSTALK)
	rm -rf $(GLITCH_FAULTS) && mkdir -p $(GLITCH_FAULTS)/empty_models/models
	$(foreach net,$(GLITCH_BAD_NETS),$(call glitch_bad_input,$(net));)
	if $(glitch_run) --models $(GLITCH_FAULTS)/no_models --out $(GLITCH_FAULTS)/no_models_run --nets $(firstword $(GLITCH_BAD_NETS)) \
	  > $(GLITCH_FAULTS)/no_models.log 2>&1; then echo "glitch: self-test fail: the check passed without models"; exit 1; fi
	grep "^glitch: fail: missing .*cornerMOSlv.lib" $(GLITCH_FAULTS)/no_models.log
	touch $(GLITCH_FAULTS)/empty_models/models/cornerMOSlv.lib
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(GLITCH_FAULTS)/empty_models/.spiceinit
	if $(glitch_run) --models $(GLITCH_FAULTS)/empty_models/models --out $(GLITCH_FAULTS)/empty_models_run \
	  --nets $(firstword $(GLITCH_BAD_NETS)) --corners slow > $(GLITCH_FAULTS)/empty_models.log 2>&1; then \
	  echo "glitch: self-test fail: the check passed on empty models"; exit 1; fi
	grep "^glitch: fail: .*ngspice failed.*section definition mos_ss not found" $(GLITCH_FAULTS)/empty_models.log
	echo "glitch: self-test pass: each bad input flipped a flop in every case, and the check failed without models and on empty ones"
