# Release 1.2.1: the metal-only change eco/link_lost on the rebuilt release 1.2 layout

CHANGE := eco/link_lost
CHANGE_NAME := $(notdir $(CHANGE))
CHANGE_BUILD := build/metal_eco/$(CHANGE_NAME)
CHANGE_CONFIG := signoff/$(FLOW_TOP)_$(CHANGE_NAME).toml
CHANGE_OUT = $(SIGNOFF_OUT)/$(FLOW_TOP)_$(CHANGE_NAME)
CHANGE_CHECKS := $(CHANGE_BUILD)/checks
TRIAL_BUILD := build/metal_eco/trial_revision

# the own checks on the changed layout: its change file, its parasitics from the sign-off, and the
# flag register that the four-state check must see known after a core reset
CHANGE_ON_LAYOUT = CHECK_CHANGE=$(CHANGE).edits CLOCK_SKEW_PARASITICS=$(CHANGE_OUT)/parasitics CHECKS_BUILD=$(CHANGE_CHECKS)
CHANGE_FLAG_RTL := u_csr.link_lost
CHANGE_FLAG_NETLIST := spare_c5r3_sdfrbp_1_0.Q

# The base must be release 1.2's layout before a change is made on it: the final DEF of run 22.
BASE_DIGEST := eco/release_1_2.def.sha256
base_digest = expected=$$(cut -d' ' -f1 $(BASE_DIGEST)); actual=$$(sha256sum < $(1) | cut -d' ' -f1); \
  if test "$$expected" = "$$actual"; then echo "base digest: $(1) is release 1.2's final DEF"; \
  else echo "base digest: FAIL $(1) has sha256 $$actual, release 1.2's final DEF has $$expected"; exit 1; fi

.PHONY: base-digest base-digest-selftest
base-digest: $(FLOW_BUILD)/finish/$(FLOW_TOP).def
	@$(call base_digest,$<)

# a copy of the base DEF with one placement moved by a site must fail
base-digest-selftest: $(FLOW_BUILD)/finish/$(FLOW_TOP).def
	mkdir -p build/base_digest
	sed '0,/^ *- spare_c0r0_nand2_1_0 /{s/\( *- spare_c0r0_nand2_1_0 .* ( \)\([0-9]*\) /\1480 /}' $< > build/base_digest/moved.def
	! cmp -s $< build/base_digest/moved.def || { echo "base digest: the damage did not apply"; exit 1; }
	! ( $(call base_digest,build/base_digest/moved.def) ) > build/base_digest/moved.log 2>&1 \
	  || { cat build/base_digest/moved.log; echo "base digest: self-test fail: a changed DEF passed"; exit 1; }
	grep "^base digest: FAIL" build/base_digest/moved.log

# The change, its views, its proofs and its sign-off; each step runs whatever the others give,
# and any failure fails the target.
.PHONY: signoff signoff-base change change-views change-equivalence
change: base-digest
	$(MAKE) --no-print-directory metal-eco ECO_CHANGE=$(CHANGE)

change-views:
	$(MAKE) --no-print-directory views FINAL=$(CHANGE_BUILD)/$(FLOW_TOP) VIEWS_BUILD=$(CHANGE_BUILD)/views \
	  VIEWS_SCRATCH=$(CHANGE_BUILD)/views_scratch

# The change's netlist against the patched RTL must pass. Two controls against the same RTL must
# fail: the base's netlist, and the trial revision's netlist, which moves only the revision's
# bit 0 tie and so must differ at reg_rdata[6], the flag.
change-equivalence:
	$(MAKE) --no-print-directory metal-eco-equivalence ECO_CHANGE=$(CHANGE)
	$(MAKE) --no-print-directory metal-eco-equivalence-control ECO_CHANGE=$(CHANGE)
	$(MAKE) --no-print-directory metal-eco ECO_CHANGE=eco/trial_revision > $(CHANGE_BUILD)/trial.log 2>&1 \
	  || { tail -20 $(CHANGE_BUILD)/trial.log; exit 1; }
	if $(MAKE) --no-print-directory metal-eco-equivalence ECO_CHANGE=$(CHANGE) METAL_ECO_NETLIST=$(TRIAL_BUILD)/$(FLOW_TOP).v \
	  METAL_ECO_EQUIVALENCE=$(CHANGE_BUILD)/equivalence_trial > $(CHANGE_BUILD)/equivalence_trial.log 2>&1; then \
	  echo "change: the trial revision's netlist passed the proof against the patched RTL"; exit 1; fi
	status=$$(sed -n 's/^equivalence: exit //p' $(CHANGE_BUILD)/equivalence_trial.log); \
	  case "$$status" in \
	    1) python3 -c "import json, sys; why = json.load(open(sys.argv[1]))['why']; print('change: trial revision:', why); \
	         sys.exit(0 if 'reg_rdata[6]' in why else 1)" $(CHANGE_BUILD)/equivalence_trial/report.json \
	         || { echo "change: the trial revision's netlist does not differ at reg_rdata[6]"; exit 1; } ;; \
	    2) echo "change: the proof on the trial revision's netlist is undecided; the change's bench on that netlist stands in"; \
	       $(MAKE) --no-print-directory change-trial-bench ;; \
	    *) tail $(CHANGE_BUILD)/equivalence_trial.log; echo "change: the proof on the trial revision's netlist did not end"; exit 1 ;; \
	  esac

# The change's bench on the trial revision's netlists, which read REVISION 00001201 and have no
# flag: the gate-level runs must fail, with the flag cases' message.
TRIAL_BENCH := build/metal_eco/trial_bench
.PHONY: change-trial-bench
change-trial-bench:
	rm -rf $(TRIAL_BENCH) && mkdir -p $(TRIAL_BENCH)/synth
	cp $(CHANGE_BUILD)/design.json $(TRIAL_BENCH)/design.json
	cp $(TRIAL_BUILD)/synth/$(FLOW_TOP).v $(TRIAL_BENCH)/synth/$(FLOW_TOP).v
	cp $(TRIAL_BUILD)/$(FLOW_TOP).def $(TRIAL_BUILD)/$(FLOW_TOP).gds $(TRIAL_BENCH)
	if signoff run signoff/$(FLOW_TOP)_trial.toml -D change=trial_bench --only gatesim --out $(TRIAL_BENCH)/signoff \
	  -j $(TOOL_THREADS) > $(TRIAL_BENCH)/signoff.log 2>&1; then \
	  echo "change: the change's bench passed on the trial revision's netlists"; exit 1; fi
	grep -m3 "STATUS bit 6 reads 0 after a loss of sync" $(TRIAL_BENCH)/signoff.log \
	  || { tail $(TRIAL_BENCH)/signoff.log; echo "change: the change's bench failed on the trial revision's netlists without the flag's message"; exit 1; }
	@echo "change: the change's bench fails on the trial revision's netlists at the flag"

# The views and the proofs need no sign-off output, so they run beside the sign-off command.
signoff: $(FLOW_BUILD)/gds/$(FLOW_TOP).gds $(FLOW_BUILD)/finish/$(FLOW_TOP).png
	$(MAKE) --no-print-directory base-digest-selftest
	$(MAKE) --no-print-directory metal-eco-selftest
	$(MAKE) --no-print-directory change
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory change-views > $(CHANGE_BUILD)/views.log 2>&1 & views=$$!; \
	  $(MAKE) --no-print-directory change-equivalence > $(CHANGE_BUILD)/equivalence.log 2>&1 & proofs=$$!; \
	  signoff run $(CHANGE_CONFIG) $(SIGNOFF_FLAGS) --out $(CHANGE_OUT) -j $(TOOL_THREADS) > $(CHANGE_OUT).log 2>&1; \
	  signoff_status=$$?; tail -40 $(CHANGE_OUT).log; checks=0; \
	  wait $$views || checks=1; grep "^views:" $(CHANGE_BUILD)/views.log; \
	  wait $$proofs || checks=1; grep -E "^(equivalence|change|metal-eco):" $(CHANGE_BUILD)/equivalence.log; \
	  $(MAKE) --no-print-directory clock-skew $(CHANGE_ON_LAYOUT) CLOCK_SKEW_DEF=$(CHANGE_BUILD)/$(FLOW_TOP).def \
	    CLOCK_SKEW_OUT=$(CHANGE_CHECKS)/clock_skew || checks=1; \
	  $(MAKE) --no-print-directory reset-arrivals $(CHANGE_ON_LAYOUT) RESET_ARRIVALS_DEF=$(CHANGE_BUILD)/$(FLOW_TOP).def \
	    RESET_ARRIVALS_OUT=$(CHANGE_CHECKS)/reset_arrivals || checks=1; \
	  $(MAKE) --no-print-directory spare-cells $(CHANGE_ON_LAYOUT) CHECK_SPARES_DEF=$(CHANGE_BUILD)/$(FLOW_TOP).def \
	    CHECK_SPARES_RESET_NODES=$(CHANGE_CHECKS)/reset_arrivals/func_fast.tsv.nodes || checks=1; \
	  $(MAKE) --no-print-directory crosstalk || checks=1; \
	  $(MAKE) --no-print-directory crosstalk $(CHANGE_ON_LAYOUT) CROSSTALK_ODB=$(CHANGE_BUILD)/metal_eco.odb \
	    CROSSTALK_OUT=$(CHANGE_CHECKS)/crosstalk CROSSTALK_BASE=$(FLOW_BUILD)/crosstalk/crosstalk.tsv || checks=1; \
	  $(MAKE) --no-print-directory power-breakdown POWER_RUN=$(CHANGE_OUT) POWER_BUILD=$(CHANGE_CHECKS)/power || checks=1; \
	  $(MAKE) --no-print-directory scan-shift $(CHANGE_ON_LAYOUT) CHECK_NETLIST=$(CHANGE_BUILD)/$(FLOW_TOP).v || checks=1; \
	  $(MAKE) --no-print-directory reset-x-check $(CHANGE_ON_LAYOUT) CHECK_NETLIST=$(CHANGE_BUILD)/$(FLOW_TOP).v \
	    RESET_X_DESIGN=$(CHANGE_BUILD)/design.json RESET_X_RTL_REGISTERS=$(CHANGE_FLAG_RTL) \
	    RESET_X_NETLIST_REGISTERS=$(CHANGE_FLAG_NETLIST) || checks=1; \
	  $(MAKE) --no-print-directory check-sram-model || checks=1; \
	  echo "signoff: command exit $$signoff_status, own checks $$([ $$checks -eq 0 ] && echo passed || echo failed)"; \
	  test $$signoff_status -eq 0 && test $$checks -eq 0

# release 1.2 alone: the sign-off of the rebuilt base under the block's own configuration
signoff-base: $(FLOW_BUILD)/gds/$(FLOW_TOP).gds $(FLOW_BUILD)/finish/$(FLOW_TOP).png views
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(FLOW_TOP) -j $(TOOL_THREADS) > $(SIGNOFF_OUT)/$(FLOW_TOP).log 2>&1; \
	  status=$$?; tail -40 $(SIGNOFF_OUT)/$(FLOW_TOP).log; exit $$status

# release 1.2's final netlist against its own RTL, by the equivalence tool
.PHONY: base-equivalence
base-equivalence: $(FLOW_BUILD)/finish/$(FLOW_TOP).def
	$(call eq_check,build/base_equivalence,$(FLOW_BUILD)/finish/$(FLOW_TOP).v,$(FLOW_BUILD)/synth/stages,$(RTL_FILES),$(EQ_LIBS))
