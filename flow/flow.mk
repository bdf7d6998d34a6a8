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

# clock trees, then timing repair with the trees built
$(FLOW_BUILD)/cts/inputs.sha: FORCE $(FLOW_BUILD)/detail/detail.odb
	$(call content_stamp,$(FLOW_BUILD)/detail/detail.odb flow/setup.tcl flow/cts.tcl $(SDC_FILES) $(KIT_FILES) tools/tools.mk,$(call settings_of,FLOW_% CTS_% TOOL_%))

$(FLOW_BUILD)/cts/cts.odb: $(FLOW_BUILD)/cts/inputs.sha
	FLOW_TREE_BUILT=0 $(call pnr_run,flow/cts.tcl,$(FLOW_BUILD)/detail/detail.odb,$(@D)) || { tail -30 $(@D)/log.txt; exit 1; }
	grep -E "^(cts|timing):" $(@D)/log.txt

# global and detailed routing, with repair, antenna diodes and fill cells
$(FLOW_BUILD)/route/inputs.sha: FORCE $(FLOW_BUILD)/cts/cts.odb
	$(call content_stamp,$(FLOW_BUILD)/cts/cts.odb flow/setup.tcl flow/route.tcl $(SDC_FILES) $(KIT_FILES) tools/tools.mk,$(call settings_of,FLOW_% CTS_HOLD_MARGIN ROUTE_% TOOL_%))

$(FLOW_BUILD)/route/route.odb: private TOOL_THREADS = $(ROUTE_THREADS)
$(FLOW_BUILD)/route/route.odb: $(FLOW_BUILD)/route/inputs.sha
	FLOW_TREE_BUILT=1 $(call pnr_run,flow/route.tcl,$(FLOW_BUILD)/cts/cts.odb,$(@D)) || { tail -30 $(@D)/log.txt; exit 1; }
	grep -E "^(route|timing):" $(@D)/log.txt

# ECO: the last repairs on the routed database, on extracted wires
$(FLOW_BUILD)/eco/inputs.sha: FORCE $(FLOW_BUILD)/route/route.odb
	$(call content_stamp,$(FLOW_BUILD)/route/route.odb flow/setup.tcl flow/eco.tcl $(SDC_FILES) $(KIT_FILES) $(FINISH_RC_RULES) tools/tools.mk,$(call settings_of,FLOW_% ECO_% FINISH_RC_RULES ROUTE_FILL_CELLS TOOL_%))

$(FLOW_BUILD)/eco/eco.odb: private TOOL_THREADS = $(ROUTE_THREADS)
$(FLOW_BUILD)/eco/eco.odb: $(FLOW_BUILD)/eco/inputs.sha
	FLOW_TREE_BUILT=1 $(call pnr_run,flow/eco.tcl,$(FLOW_BUILD)/route/route.odb,$(@D)) || { tail -30 $(@D)/log.txt; exit 1; }
	grep -E "^eco:" $(@D)/log.txt

# checks and timing of the routed layout on extracted wires
$(FLOW_BUILD)/finish/inputs.sha: FORCE $(FLOW_BUILD)/eco/eco.odb
	$(call content_stamp,$(FLOW_BUILD)/eco/eco.odb flow/setup.tcl flow/finish.tcl $(SDC_FILES) $(KIT_FILES) $(FINISH_RC_RULES) tools/tools.mk,$(call settings_of,FLOW_% FINISH_% TOOL_%))

$(FLOW_BUILD)/finish/$(FLOW_TOP).def: $(FLOW_BUILD)/finish/inputs.sha
	FLOW_TREE_BUILT=1 $(call pnr_run,flow/finish.tcl,$(FLOW_BUILD)/eco/eco.odb,$(@D)) || { tail -30 $(@D)/log.txt; exit 1; }
	grep -E "^(finish|timing):" $(@D)/log.txt

# GDS: the DEF with the kit's cell and SRAM layouts, merged by KLayout
GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(SRAM_MACROS),$(SRAM)/gds/$(macro).gds)
$(FLOW_BUILD)/gds/$(FLOW_TOP).gds: $(FLOW_BUILD)/finish/$(FLOW_TOP).def flow/gds.py
	mkdir -p $(@D)
	klayout -zz -rd lyt=$(PLATFORM)/sg13g2.lyt -rd "lefs=$(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS)" \
	  -rd "cells=$(GDS_CELLS)" -rd design_def=$< -rd out=$(@D)/partial.gds -r flow/gds.py > $(@D)/log.txt 2>&1 || { tail $(@D)/log.txt; exit 1; }
	mv $(@D)/partial.gds $@
	grep "^gds:" $(@D)/log.txt

# layout picture
$(FLOW_BUILD)/detail/$(FLOW_TOP).png: $(FLOW_BUILD)/detail/detail.odb flow/image.tcl
	FLOW_DEF=$(FLOW_BUILD)/detail/$(FLOW_TOP).def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(TOOL_THREADS) -no_init -exit flow/image.tcl > $(@D)/image.log 2>&1 || { tail $(@D)/image.log; exit 1; }

# picture of the routed layout
$(FLOW_BUILD)/finish/$(FLOW_TOP).png: $(FLOW_BUILD)/finish/$(FLOW_TOP).def flow/image.tcl
	FLOW_DEF=$< FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(TOOL_THREADS) -no_init -exit flow/image.tcl > $(@D)/image.log 2>&1 || { tail $(@D)/image.log; exit 1; }

.PHONY: synth floorplan pdn place detail cts route eco finish gds image routed-image
synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_BUILD)/floorplan/floorplan.odb
pdn: $(FLOW_BUILD)/pdn/pdn.odb
place: $(FLOW_BUILD)/place/place.odb
detail: $(FLOW_BUILD)/detail/detail.odb
cts: $(FLOW_BUILD)/cts/cts.odb
route: $(FLOW_BUILD)/route/route.odb
eco: $(FLOW_BUILD)/eco/eco.odb
finish: $(FLOW_BUILD)/finish/$(FLOW_TOP).def
gds: $(FLOW_BUILD)/gds/$(FLOW_TOP).gds
image: $(FLOW_BUILD)/detail/$(FLOW_TOP).png
routed-image: $(FLOW_BUILD)/finish/$(FLOW_TOP).png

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

# clock skew, insertion, port register offsets and macro clock lead on the final layout, with the
# sign-off's extracted parasitics
CLOCK_SKEW_PARASITICS ?= $(SIGNOFF_OUT)/$(FLOW_TOP)/parasitics
.PHONY: clock-skew signoff
clock-skew: $(FLOW_BUILD)/finish/$(FLOW_TOP).def
	scripts/clock_skew --def $< --spef-dir $(CLOCK_SKEW_PARASITICS) --out $(FLOW_BUILD)/clock_skew \
	  > $(FLOW_BUILD)/clock_skew.log 2>&1; status=$$?; cat $(FLOW_BUILD)/clock_skew.log; exit $$status

# Every stage to GDS, the sign-off command on it, then the project's own checks on the final
# netlist; each runs whatever the others give, and any failure fails the target.
FINAL_NETLIST := $(FLOW_BUILD)/finish/$(FLOW_TOP).v
signoff: $(FLOW_BUILD)/gds/$(FLOW_TOP).gds $(FLOW_BUILD)/finish/$(FLOW_TOP).png
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(FLOW_TOP) -j $(TOOL_THREADS) > $(SIGNOFF_OUT)/$(FLOW_TOP).log 2>&1; \
	  signoff_status=$$?; tail -40 $(SIGNOFF_OUT)/$(FLOW_TOP).log; checks=0; \
	  $(MAKE) --no-print-directory clock-skew || checks=1; \
	  $(MAKE) --no-print-directory scan-shift CHECK_NETLIST=$(FINAL_NETLIST) || checks=1; \
	  $(MAKE) --no-print-directory reset-x-check CHECK_NETLIST=$(FINAL_NETLIST) || checks=1; \
	  echo "signoff: command exit $$signoff_status, own checks $$([ $$checks -eq 0 ] && echo passed || echo failed)"; \
	  test $$signoff_status -eq 0 && test $$checks -eq 0

# supply feed points, written to a committed file of the sign-off configuration
.PHONY: power-sources
power-sources: $(FLOW_BUILD)/finish/$(FLOW_TOP).def
	scripts/power_sources --def $< --pitch $(POWER_CHIP_PITCH) $(POWER_CHIP_OFFSETS) > signoff/$(FLOW_TOP).power.toml
