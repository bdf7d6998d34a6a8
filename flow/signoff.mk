# The whole sign-off of the block: the layout and its views, the sign-off command, and beside it
# the proofs and the metal-only stage on the new base; then the own checks and their self-tests
# on the layout. Each step runs whatever the others give, and any failure fails the target.

SIGNOFF_LOGS := $(SIGNOFF_OUT)/steps

# the final netlist against the RTL, by the equivalence tool
.PHONY: base-equivalence
base-equivalence: $(FLOW_BUILD)/finish/$(FLOW_TOP).def
	$(call eq_check,build/base_equivalence,$(FLOW_BUILD)/finish/$(FLOW_TOP).v,$(FLOW_BUILD)/synth/stages,$(RTL_FILES),$(EQ_LIBS))

# The metal-only stage stays ready on the new base: it refuses every faulty change, and the trial
# revision change (bit 0 of the metal revision moved to its partner tie) keeps the base layers,
# proves equal to its patched RTL, and the base's netlist fails that proof.
.PHONY: metal-eco-ready
metal-eco-ready:
	$(MAKE) --no-print-directory metal-eco-selftest
	$(MAKE) --no-print-directory metal-eco ECO_CHANGE=eco/trial_revision
	$(MAKE) --no-print-directory metal-eco-equivalence ECO_CHANGE=eco/trial_revision
	$(MAKE) --no-print-directory metal-eco-equivalence-control ECO_CHANGE=eco/trial_revision

# $(1) step, run in the background with its log in the steps folder; its process id in $(1)_pid
signoff_background = $(MAKE) --no-print-directory $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 & $(1)_pid=$$!;
# $(1) step: wait for it and show its result lines
signoff_wait = wait $$$(1)_pid || { checks=1; echo "signoff: $(1) failed"; tail -5 $(SIGNOFF_LOGS)/$(1).log; }; \
  grep -E "^(equivalence|fold-in|register_check|metal-eco|metal_eco|base_layers|views):" $(SIGNOFF_LOGS)/$(1).log | tail -30;

.PHONY: signoff
signoff: $(FLOW_BUILD)/gds/$(FLOW_TOP).gds $(FLOW_BUILD)/finish/$(FLOW_TOP).png views
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	checks=0; \
	  $(call signoff_background,proofs,base-equivalence fold-in register-check) \
	  $(call signoff_background,metal,metal-eco-ready) \
	  signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(FLOW_TOP) -j $(TOOL_THREADS) \
	    > $(SIGNOFF_OUT)/$(FLOW_TOP).log 2>&1; \
	  signoff_status=$$?; tail -40 $(SIGNOFF_OUT)/$(FLOW_TOP).log; \
	  for check in clock-skew reset-arrivals spare-cells crosstalk glitch scan-shift reset-x-check check-sram-model; do \
	    $(MAKE) --no-print-directory $$check CHECK_NETLIST=$(FLOW_BUILD)/finish/$(FLOW_TOP).v || { checks=1; echo "signoff: $$check failed"; }; \
	  done; \
	  $(MAKE) --no-print-directory power-breakdown POWER_RUN=$(SIGNOFF_OUT)/$(FLOW_TOP) || { checks=1; echo "signoff: power-breakdown failed"; }; \
	  $(MAKE) --no-print-directory checks-selftest views-selftest glitch-selftest POWER_RUN=$(SIGNOFF_OUT)/$(FLOW_TOP) \
	    CHECK_NETLIST=$(FLOW_BUILD)/finish/$(FLOW_TOP).v > $(SIGNOFF_LOGS)/selftests.log 2>&1 \
	    || { checks=1; echo "signoff: a self-test failed"; tail -20 $(SIGNOFF_LOGS)/selftests.log; }; \
	  grep -E "self-test (pass|fail)|each faulty set" $(SIGNOFF_LOGS)/selftests.log; \
	  $(call signoff_wait,proofs) \
	  $(call signoff_wait,metal) \
	  echo "signoff: command exit $$signoff_status, own checks $$([ $$checks -eq 0 ] && echo passed || echo failed)"; \
	  test $$signoff_status -eq 0 && test $$checks -eq 0
