# The whole sign-off of a level: the layout and its views, the sign-off command, and beside it the
# proofs and, on helena_vce, the metal-only stage on the new base; then the own checks and their
# self-tests on the layout. Each step runs whatever the others give, so one run reports every
# failing class, and any failure fails the target.

SIGNOFF_LOGS := $(SIGNOFF_OUT)/steps

# the final netlist against the RTL, by the equivalence tool
.PHONY: base-equivalence
base-equivalence: $(FLOW_BUILD)/finish/$(FLOW_TOP).def
	$(call eq_check,$(LEVEL_BUILD)/base_equivalence,$(FLOW_BUILD)/finish/$(FLOW_TOP).v,$(FLOW_BUILD)/synth/stages,$(RTL_FILES),$(EQ_LIBS))

# The metal-only stage stays ready on the new base: it refuses every faulty change, and the trial
# revision change (bit 0 of the metal revision moved to its partner tie) keeps the base layers,
# proves equal to its patched RTL, and the base's netlist fails that proof.
.PHONY: metal-eco-ready
metal-eco-ready:
	$(MAKE) --no-print-directory metal-eco-selftest
	$(MAKE) --no-print-directory metal-eco ECO_CHANGE=eco/trial_revision
	$(MAKE) --no-print-directory metal-eco-equivalence ECO_CHANGE=eco/trial_revision
	$(MAKE) --no-print-directory metal-eco-equivalence-control ECO_CHANGE=eco/trial_revision

# The steps of each level. The metal-only stage is helena_vce's alone.
released_level := $(filter helena_vce,$(LEVEL))
SIGNOFF_PROOFS := base-equivalence register-check
SIGNOFF_CHECKS := clock-skew reset-arrivals spare-cells crosstalk glitch scan-shift reset-x-check check-sram-model \
  barred-cells check-floorplan

# The steps after the layout take it as it is, so that a stage that failed there is not run again
# by each of them, nor beside the sign-off command.
SIGNOFF_LAYOUT := $(SYNTH_NETLIST) $(foreach stage,floorplan pdn place detail cts route eco,$(FLOW_BUILD)/$(stage)/$(stage).odb) \
  $(FLOW_BUILD)/finish/$(FLOW_TOP).def $(FLOW_BUILD)/gds/$(FLOW_TOP).gds
signoff_as_made := $(addprefix -o ,$(SIGNOFF_LAYOUT))

# $(1) step, run in the background with its log in the steps folder; its process id in $(1)_pid
signoff_background = $(MAKE) --no-print-directory $(signoff_as_made) $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 & $(1)_pid=$$!;
# $(1) step: wait for it and show its result lines
signoff_wait = wait $$$(1)_pid || { checks=1; echo "signoff: $(1) failed"; tail -5 $(SIGNOFF_LOGS)/$(1).log; }; \
  grep -E "^(equivalence|register_check|metal-eco|metal_eco|base_layers|views):" $(SIGNOFF_LOGS)/$(1).log | tail -30;

.PHONY: signoff signoff-level
signoff:
	$(call levels_each,signoff-level,signoff)

# The layout is made with -k, so that a failure of the views leaves the GDS to the sign-off.
signoff-level:
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	checks=0; \
	  $(MAKE) --no-print-directory -k gds routed-image views > $(SIGNOFF_LOGS)/layout.log 2>&1 \
	    || { checks=1; echo "signoff: the layout or its views failed"; grep -E "^make.*Error|ERROR|FAIL" $(SIGNOFF_LOGS)/layout.log | tail -10; }; \
	  grep -E "^(gds|views):" $(SIGNOFF_LOGS)/layout.log | tail -5; \
	  $(call signoff_background,proofs,-k $(SIGNOFF_PROOFS)) \
	  $(if $(released_level),$(call signoff_background,metal,metal-eco-ready)) \
	  signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(FLOW_TOP) -j $(TOOL_THREADS) \
	    > $(SIGNOFF_OUT)/$(FLOW_TOP).log 2>&1; \
	  signoff_status=$$?; tail -40 $(SIGNOFF_OUT)/$(FLOW_TOP).log; \
	  for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $(signoff_as_made) $$check CHECK_NETLIST=$(FLOW_BUILD)/finish/$(FLOW_TOP).v || { checks=1; echo "signoff: $$check failed"; }; \
	  done; \
	  $(MAKE) --no-print-directory $(signoff_as_made) power-breakdown POWER_RUN=$(SIGNOFF_OUT)/$(FLOW_TOP) || { checks=1; echo "signoff: power-breakdown failed"; }; \
	  $(MAKE) --no-print-directory $(signoff_as_made) -k checks-selftest views-selftest glitch-selftest POWER_RUN=$(SIGNOFF_OUT)/$(FLOW_TOP) \
	    CHECK_NETLIST=$(FLOW_BUILD)/finish/$(FLOW_TOP).v > $(SIGNOFF_LOGS)/selftests.log 2>&1 \
	    || { checks=1; echo "signoff: a self-test failed"; tail -20 $(SIGNOFF_LOGS)/selftests.log; }; \
	  grep -E "self-test (pass|fail)|each faulty set" $(SIGNOFF_LOGS)/selftests.log; \
	  $(call signoff_wait,proofs) \
	  $(if $(released_level),$(call signoff_wait,metal)) \
	  echo "signoff: $(LEVEL): command exit $$signoff_status, own checks $$([ $$checks -eq 0 ] && echo passed || echo failed)"; \
	  test $$signoff_status -eq 0 && test $$checks -eq 0
