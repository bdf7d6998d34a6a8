FLOW_BUILD ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# the kit's cells as the sign-off reads them, and its SRAMs
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SDC_FILES := $(wildcard constraints/*.sdc)

export FLOW_TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export FLOW_CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export FLOW_MACRO_LEFS := $(foreach macro,$(SRAM_MACROS),$(SRAM)/lef/$(macro).lef)
export FLOW_SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
export FLOW_FAST_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
export FLOW_SDC := constraints/helena_vce.func.sdc
export FLOW_RC := $(PLATFORM)/setRC.tcl

export SYNTH_TOP := $(FLOW_TOP)
export SYNTH_FILES := $(RTL_FILES)
export SYNTH_CELL_LIB := $(firstword $(FLOW_SLOW_LIBS))
export SYNTH_MACRO_LIBS := $(wordlist 2,$(words $(FLOW_SLOW_LIBS)),$(FLOW_SLOW_LIBS))
export SYNTH_TECH_LEF := $(FLOW_TECH_LEF)
export SYNTH_CELL_LEF := $(FLOW_CELL_LEF)
export SYNTH_MACRO_LEFS := $(FLOW_MACRO_LEFS)
export SYNTH_SDC := $(FLOW_SDC)
export SYNTH_SDC_DIR := /opt/signoff

KIT_FILES := $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS) $(FLOW_SLOW_LIBS) $(FLOW_FAST_LIBS) $(FLOW_RC)
settings_of = $(foreach name,$(sort $(filter $(1),$(.VARIABLES))),$(name)=$($(name)))

# Each stage depends on a stamp of its inputs' content and settings, which is rewritten only
# when that changes, so a stage is redone after a change and never for a newer date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $(@D)"; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(FLOW_TOP).v
$(FLOW_BUILD)/synth/inputs.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(KIT_FILES) tools/tools.mk,$(RTL_FILES) $(call settings_of,SYNTH_% TOOL_%))

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages $@
	$(call synth_run,$(@D))
	cat $(@D)/counts.txt

# floorplan, with the scan flops swapped in
$(FLOW_BUILD)/floorplan/inputs.sha: FORCE $(SYNTH_NETLIST)
	$(call content_stamp,$(SYNTH_NETLIST) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl $(SDC_FILES) $(KIT_FILES) tools/tools.mk,$(call settings_of,FLOW_% FLOORPLAN_% TOOL_%))

$(FLOW_BUILD)/floorplan/floorplan.odb: $(FLOW_BUILD)/floorplan/inputs.sha
	$(call pnr_run,flow/floorplan.tcl,$(SYNTH_NETLIST),$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	grep "^floorplan:" $(@D)/log.txt

# power grid
$(FLOW_BUILD)/pdn/inputs.sha: FORCE $(FLOW_BUILD)/floorplan/floorplan.odb
	$(call content_stamp,$(FLOW_BUILD)/floorplan/floorplan.odb flow/setup.tcl flow/pdn.tcl $(SDC_FILES) $(KIT_FILES) tools/tools.mk,$(call settings_of,FLOW_% PDN_% TOOL_%))

$(FLOW_BUILD)/pdn/pdn.odb: $(FLOW_BUILD)/pdn/inputs.sha
	$(call pnr_run,flow/pdn.tcl,$(FLOW_BUILD)/floorplan/floorplan.odb,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	grep "^pdn:" $(@D)/log.txt

# global placement and scan chains
$(FLOW_BUILD)/place/inputs.sha: FORCE $(FLOW_BUILD)/pdn/pdn.odb
	$(call content_stamp,$(FLOW_BUILD)/pdn/pdn.odb flow/setup.tcl flow/place.tcl flow/scan.tcl flow/checks.tcl $(SDC_FILES) $(KIT_FILES) tools/tools.mk,$(call settings_of,FLOW_% PLACE_% SCAN_% TOOL_%))

$(FLOW_BUILD)/place/place.odb: $(FLOW_BUILD)/place/inputs.sha
	$(call pnr_run,flow/place.tcl,$(FLOW_BUILD)/pdn/pdn.odb,$(@D)) || { tail -30 $(@D)/log.txt; exit 1; }
	grep -E "^(scan|place|check):" $(@D)/log.txt

# repair, detailed placement and timing
$(FLOW_BUILD)/detail/inputs.sha: FORCE $(FLOW_BUILD)/place/place.odb
	$(call content_stamp,$(FLOW_BUILD)/place/place.odb flow/setup.tcl flow/detail.tcl $(SDC_FILES) $(KIT_FILES) tools/tools.mk,$(call settings_of,FLOW_% DETAIL_% TOOL_%))

$(FLOW_BUILD)/detail/detail.odb: $(FLOW_BUILD)/detail/inputs.sha
	$(call pnr_run,flow/detail.tcl,$(FLOW_BUILD)/place/place.odb,$(@D)) || { tail -30 $(@D)/log.txt; exit 1; }
	grep -E "^(detail|timing):" $(@D)/log.txt

# layout picture
$(FLOW_BUILD)/detail/$(FLOW_TOP).png: $(FLOW_BUILD)/detail/detail.odb flow/image.tcl
	FLOW_DEF=$(FLOW_BUILD)/detail/$(FLOW_TOP).def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(TOOL_THREADS) -no_init -exit flow/image.tcl > $(@D)/image.log 2>&1 || { tail $(@D)/image.log; exit 1; }

.PHONY: synth floorplan pdn place detail image
synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_BUILD)/floorplan/floorplan.odb
pdn: $(FLOW_BUILD)/pdn/pdn.odb
place: $(FLOW_BUILD)/place/place.odb
detail: $(FLOW_BUILD)/detail/detail.odb
image: $(FLOW_BUILD)/detail/$(FLOW_TOP).png

# equivalence of the placed netlist with the RTL
EQ_LIBS := $(FLOW_SLOW_LIBS)
$(FLOW_BUILD)/equivalence/inputs.sha: FORCE $(FLOW_BUILD)/place/place.odb
	$(call content_stamp,$(FLOW_BUILD)/place/$(FLOW_TOP).v $(RTL_FILES) $(EQ_LIBS) tools/tools.mk,$(RTL_FILES) $(call settings_of,EQ_% TOOL_%))

$(FLOW_BUILD)/equivalence/passed: $(FLOW_BUILD)/equivalence/inputs.sha
	$(call eq_check,$(FLOW_BUILD)/equivalence/run,$(FLOW_BUILD)/place/$(FLOW_TOP).v,$(FLOW_BUILD)/synth/stages,$(RTL_FILES),$(EQ_LIBS))
	touch $@

# CI: the flow through global placement with its checks, equivalence, early sign-off and the floorplan targets
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --def $(1) --netlist $(SYNTH_NETLIST) --settings flow/config.mk \
  --lef $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS)

.PHONY: ci-flow ci-equivalence ci-early check-floorplan
ci-flow: place
ci-equivalence: $(FLOW_BUILD)/equivalence/passed
ci-early: place
	signoff run signoff/$(FLOW_TOP).toml --early $(FLOW_BUILD)/place/$(FLOW_TOP).def --out $(FLOW_BUILD)/early \
	  -j $(TOOL_THREADS) > $(FLOW_BUILD)/early.log 2>&1; status=$$?; tail -12 $(FLOW_BUILD)/early.log; exit $$status
check-floorplan: place
	$(call CHECK_FLOORPLAN,$(FLOW_BUILD)/place/$(FLOW_TOP).def)
