FLOW_BUILD ?= $(LEVEL_BUILD)/flow
$(if $(wildcard $(LEVEL_DESIGN)),,$(error $(LEVEL_DESIGN), the design file of $(LEVEL), not found))
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LEVEL_DESIGN))
# the headers beside the RTL files, which the tops include
RTL_HEADERS = $(sort $(wildcard $(addsuffix *.svh,$(sort $(dir $(RTL_FILES))))))

# the kit's cells as the sign-off reads them, and its SRAMs
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export FLOW_TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export FLOW_CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export FLOW_MACRO_LEFS := $(foreach macro,$(SRAM_MACROS),$(SRAM)/lef/$(macro).lef)
export FLOW_SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
export FLOW_FAST_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
export FLOW_SDC := constraints/$(FLOW_TOP).func.sdc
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
export SYNTH_BARRED_CELLS := $(FLOW_BARRED_CELLS)

KIT_FILES := $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS) $(FLOW_SLOW_LIBS) $(FLOW_FAST_LIBS) $(FLOW_RC)
settings_of = $(foreach name,$(sort $(filter $(1),$(.VARIABLES))),$(name)=$($(name)))

# The checks that read the settings as a file read, on a level other than helena_vce, one that
# holds every setting of flow/config.mk and of the level's file with the value that the level
# gives it. It is rewritten only when a value changes.
ifneq ($(LEVEL_SETTINGS),flow/config.mk)
level_setting_names := $(sort $(shell sed -n 's/^\(export \)\{0,1\}\([A-Za-z_][A-Za-z0-9_]*\) *[:?]\{0,1\}=.*/\2/p' \
  flow/config.mk flow/$(LEVEL).mk))
level_settings_written := $(shell mkdir -p $(dir $(LEVEL_SETTINGS)) \
  && printf '%s\n' $(foreach name,$(level_setting_names),'export $(name) := $($(name))') > $(LEVEL_SETTINGS).new \
  && if cmp -s $(LEVEL_SETTINGS).new $(LEVEL_SETTINGS); then rm $(LEVEL_SETTINGS).new; else mv $(LEVEL_SETTINGS).new $(LEVEL_SETTINGS); fi)
endif

# Each stage depends on a stamp of its inputs' content and settings, which is rewritten only
# when that changes, so a stage is redone after a change and never for a newer date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $(@D)"; fi
endef

.PHONY: FORCE
FORCE:

# $(1) netlists and DEF files that a stage wrote, $(2) its result: where one of them holds a cell
# that the settings bar, the stage fails and its result is removed, so that make runs it again
barred_cells = scripts/barred_cells --settings $(LEVEL_SETTINGS) $(1) || { rm -f $(2); exit 1; }

# synthesis
SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(FLOW_TOP).v
$(FLOW_BUILD)/synth/inputs.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(RTL_HEADERS) $(SYNTH_SCRIPT) $(SDC_FILES) $(KIT_FILES) tools/tools.mk,$(RTL_FILES) $(call settings_of,SYNTH_%))

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages $@
	$(call synth_run,$(@D))
	cat $(@D)/counts.txt
	$(call barred_cells,$@,$@)

# floorplan, with the scan flops swapped in
$(FLOW_BUILD)/floorplan/inputs.sha: FORCE $(SYNTH_NETLIST)
	$(call content_stamp,$(SYNTH_NETLIST) flow/setup.tcl flow/floorplan.tcl flow/$(FLOW_TOP).floorplan.tcl flow/scan.tcl flow/trace.tcl $(SDC_FILES) $(KIT_FILES) tools/tools.mk,$(call settings_of,FLOW_% FLOORPLAN_% LAYOUT_THREADS))

$(FLOW_BUILD)/floorplan/floorplan.odb: $(FLOW_BUILD)/floorplan/inputs.sha
	$(call pnr_run,flow/floorplan.tcl,$(SYNTH_NETLIST),$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	grep -E "^(floorplan|scan):" $(@D)/log.txt

# power grid
$(FLOW_BUILD)/pdn/inputs.sha: FORCE $(FLOW_BUILD)/floorplan/floorplan.odb
	$(call content_stamp,$(FLOW_BUILD)/floorplan/floorplan.odb flow/setup.tcl flow/pdn.tcl $(SDC_FILES) $(KIT_FILES) tools/tools.mk,$(call settings_of,FLOW_% PDN_% LAYOUT_THREADS))

$(FLOW_BUILD)/pdn/pdn.odb: $(FLOW_BUILD)/pdn/inputs.sha
	$(call pnr_run,flow/pdn.tcl,$(FLOW_BUILD)/floorplan/floorplan.odb,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	grep "^pdn:" $(@D)/log.txt

# global placement and scan chains
$(FLOW_BUILD)/place/inputs.sha: FORCE $(FLOW_BUILD)/pdn/pdn.odb
	$(call content_stamp,$(FLOW_BUILD)/pdn/pdn.odb flow/setup.tcl flow/place.tcl flow/scan.tcl flow/trace.tcl flow/registers.tcl flow/checks.tcl $(SDC_FILES) $(KIT_FILES) tools/tools.mk,$(call settings_of,FLOW_% PLACE_% SCAN_% FLOORPLAN_BUFFER_MACRO LAYOUT_THREADS))

$(FLOW_BUILD)/place/place.odb: $(FLOW_BUILD)/place/inputs.sha
	$(call pnr_run,flow/place.tcl,$(FLOW_BUILD)/pdn/pdn.odb,$(@D)) || { tail -30 $(@D)/log.txt; exit 1; }
	grep -E "^(scan|place|check):" $(@D)/log.txt
	$(call barred_cells,$(@D)/$(FLOW_TOP).v $(@D)/$(FLOW_TOP).def,$@)

# repair, detailed placement and timing
$(FLOW_BUILD)/detail/inputs.sha: FORCE $(FLOW_BUILD)/place/place.odb
	$(call content_stamp,$(FLOW_BUILD)/place/place.odb flow/setup.tcl flow/detail.tcl flow/reset_tree.tcl flow/trace.tcl flow/spares.tcl flow/spare_grid.tcl $(SDC_FILES) $(KIT_FILES) tools/tools.mk,$(call settings_of,FLOW_% DETAIL_% RESET_TREE_% SPARE_% LAYOUT_THREADS))

$(FLOW_BUILD)/detail/detail.odb: $(FLOW_BUILD)/detail/inputs.sha
	$(call pnr_run,flow/detail.tcl,$(FLOW_BUILD)/place/place.odb,$(@D)) || { tail -30 $(@D)/log.txt; exit 1; }
	grep -E "^(reset_tree|spares|detail|timing):" $(@D)/log.txt
	$(call barred_cells,$(@D)/$(FLOW_TOP).v $(@D)/$(FLOW_TOP).def,$@)

# clock trees, then timing repair with the trees built
$(FLOW_BUILD)/cts/inputs.sha: FORCE $(FLOW_BUILD)/detail/detail.odb
	$(call content_stamp,$(FLOW_BUILD)/detail/detail.odb flow/setup.tcl flow/cts.tcl flow/registers.tcl $(SDC_FILES) $(KIT_FILES) tools/tools.mk,$(call settings_of,FLOW_% CTS_% SPARE_BOUND_REACH SPARE_LEAF_REACH SPARE_FREE_LOADS RESET_TREE_FANOUT LAYOUT_THREADS))

$(FLOW_BUILD)/cts/cts.odb: $(FLOW_BUILD)/cts/inputs.sha
	FLOW_TREE_BUILT=0 $(call pnr_run,flow/cts.tcl,$(FLOW_BUILD)/detail/detail.odb,$(@D)) || { tail -30 $(@D)/log.txt; exit 1; }
	grep -E "^(cts|timing):" $(@D)/log.txt
	$(call barred_cells,$(@D)/$(FLOW_TOP).v $(@D)/$(FLOW_TOP).def,$@)

# global and detailed routing, with repair, antenna diodes and fill cells
$(FLOW_BUILD)/route/inputs.sha: FORCE $(FLOW_BUILD)/cts/cts.odb
	$(call content_stamp,$(FLOW_BUILD)/cts/cts.odb flow/setup.tcl flow/route.tcl $(SDC_FILES) $(KIT_FILES) tools/tools.mk,$(call settings_of,FLOW_% CTS_HOLD_MARGIN ROUTE_% LAYOUT_THREADS))

$(FLOW_BUILD)/route/route.odb: $(FLOW_BUILD)/route/inputs.sha
	FLOW_TREE_BUILT=1 $(call pnr_run,flow/route.tcl,$(FLOW_BUILD)/cts/cts.odb,$(@D)) || { tail -30 $(@D)/log.txt; exit 1; }
	grep -E "^(route|timing):" $(@D)/log.txt
	$(call barred_cells,$(@D)/$(FLOW_TOP).v $(@D)/$(FLOW_TOP).def,$@)

# ECO: the last repairs on the routed database, on extracted wires
$(FLOW_BUILD)/eco/inputs.sha: FORCE $(FLOW_BUILD)/route/route.odb
	$(call content_stamp,$(FLOW_BUILD)/route/route.odb flow/setup.tcl flow/eco.tcl flow/cuts.tcl $(SDC_FILES) $(KIT_FILES) $(FINISH_RC_RULES) tools/tools.mk,$(call settings_of,FLOW_% ECO_% FINISH_RC_RULES ROUTE_FILL_CELLS LAYOUT_THREADS))

$(FLOW_BUILD)/eco/eco.odb: $(FLOW_BUILD)/eco/inputs.sha
	FLOW_TREE_BUILT=1 $(call pnr_run,flow/eco.tcl,$(FLOW_BUILD)/route/route.odb,$(@D)) || { tail -30 $(@D)/log.txt; exit 1; }
	grep -E "^eco:" $(@D)/log.txt

# checks and timing of the routed layout on extracted wires
$(FLOW_BUILD)/finish/inputs.sha: FORCE $(FLOW_BUILD)/eco/eco.odb
	$(call content_stamp,$(FLOW_BUILD)/eco/eco.odb flow/setup.tcl flow/finish.tcl flow/cuts.tcl $(SDC_FILES) $(KIT_FILES) $(FINISH_RC_RULES) tools/tools.mk,$(call settings_of,FLOW_% FINISH_% LAYOUT_THREADS))

$(FLOW_BUILD)/finish/$(FLOW_TOP).def: $(FLOW_BUILD)/finish/inputs.sha
	FLOW_TREE_BUILT=1 $(call pnr_run,flow/finish.tcl,$(FLOW_BUILD)/eco/eco.odb,$(@D)) || { tail -30 $(@D)/log.txt; exit 1; }
	grep -E "^(finish|timing):" $(@D)/log.txt
	$(call barred_cells,$(@D)/$(FLOW_TOP).v $@,$@)

# GDS: the DEF with the kit's cell and SRAM layouts, merged by KLayout, after the register check
# (scripts/checks.mk) has passed on the finish stage's netlist
GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(SRAM_MACROS),$(SRAM)/gds/$(macro).gds)
# $(1) DEF, $(2) GDS written, $(3) log
gds_merge = klayout -zz -rd lyt=$(PLATFORM)/sg13g2.lyt -rd "lefs=$(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS)" \
  -rd "cells=$(GDS_CELLS)" -rd design_def=$(1) -rd out=$(2) -r flow/gds.py > $(3) 2>&1 || { tail $(3); exit 1; }

$(FLOW_BUILD)/gds/$(FLOW_TOP).gds: $(FLOW_BUILD)/finish/$(FLOW_TOP).def flow/gds.py $(FLOW_BUILD)/finish/register_check.txt
	mkdir -p $(@D)
	$(call barred_cells,$<)
	$(call gds_merge,$<,$(@D)/partial.gds,$(@D)/log.txt)
	mv $(@D)/partial.gds $@
	grep "^gds:" $(@D)/log.txt

# The metal-only stage serves the released layout of helena_vce alone.
ifeq ($(LEVEL),helena_vce)

# Metal-only change on the released routed database, in a folder of its own: ECO_CHANGE=eco/NAME
# takes the connections of eco/NAME.edits into the layout, and eco/NAME.patch (RTL) and
# eco/NAME.bench.patch into a copy of the RTL and bench, which stay as they are in the repository.
ECO_CHANGE ?= eco/trial_revision
METAL_ECO_BUILD = build/metal_eco/$(notdir $(ECO_CHANGE))
METAL_ECO_ODB ?= $(FLOW_BUILD)/eco/eco.odb
METAL_ECO_BASE_DEF ?= $(FLOW_BUILD)/finish/$(FLOW_TOP).def
METAL_ECO_BASE_GDS ?= $(FLOW_BUILD)/gds/$(FLOW_TOP).gds
METAL_ECO_BASE_NETLIST ?= $(FLOW_BUILD)/finish/$(FLOW_TOP).v
METAL_ECO_SOURCE = $(METAL_ECO_BUILD)/source
METAL_ECO_RTL = $(addprefix $(METAL_ECO_SOURCE)/,$(RTL_FILES))
METAL_ECO_NETLIST ?= $(METAL_ECO_BUILD)/$(FLOW_TOP).v
# A spare flop's clock may join a leaf that leads up to one of these root gates, or to a clock
# port, with no register clock gate between. Nets that a change loads keep to the kit's fanout
# limit.
METAL_ECO_CLOCK_ROOTS := u_clock_ctrl.u_root_gate.u_cell
METAL_ECO_MAX_FANOUT := 8

.PHONY: metal-eco metal-eco-source metal-eco-equivalence
metal-eco:
	test -r $(ECO_CHANGE).edits || { echo "metal-eco: $(ECO_CHANGE).edits not found"; exit 1; }
	rm -rf $(METAL_ECO_BUILD) && mkdir -p $(METAL_ECO_BUILD)/base
	cp $(METAL_ECO_ODB) $(METAL_ECO_BUILD)/base/eco.odb
	cp $(METAL_ECO_BASE_DEF) $(METAL_ECO_BUILD)/base/$(FLOW_TOP).def
	cp $(METAL_ECO_BASE_GDS) $(METAL_ECO_BUILD)/base/$(FLOW_TOP).gds
	cp $(METAL_ECO_BASE_NETLIST) $(METAL_ECO_BUILD)/base/$(FLOW_TOP).v
	FLOW_TREE_BUILT=1 ECO_CHANGE=$(ECO_CHANGE).edits ECO_CLOCK_ROOTS="$(METAL_ECO_CLOCK_ROOTS)" ECO_MAX_FANOUT=$(METAL_ECO_MAX_FANOUT) \
	  ECO_CAP_SCALES="slow $(VIEWS_CAP_slow_1p08V_125C) fast $(VIEWS_CAP_fast_1p32V_m40C)" \
	  $(call pnr_run,flow/metal_eco.tcl,$(METAL_ECO_BUILD)/base/eco.odb,$(METAL_ECO_BUILD)) \
	  || { grep -E "^metal_eco:" $(METAL_ECO_BUILD)/log.txt; tail -20 $(METAL_ECO_BUILD)/log.txt; exit 1; }
	grep -E "^(metal_eco|timing):" $(METAL_ECO_BUILD)/log.txt
	$(call barred_cells,$(METAL_ECO_BUILD)/$(FLOW_TOP).v $(METAL_ECO_BUILD)/$(FLOW_TOP).def)
	$(call gds_merge,$(METAL_ECO_BUILD)/$(FLOW_TOP).def,$(METAL_ECO_BUILD)/partial.gds,$(METAL_ECO_BUILD)/gds.log)
	mv $(METAL_ECO_BUILD)/partial.gds $(METAL_ECO_BUILD)/$(FLOW_TOP).gds
	grep "^gds:" $(METAL_ECO_BUILD)/gds.log
	$(MAKE) --no-print-directory metal-eco-source ECO_CHANGE=$(ECO_CHANGE)
	$(MAKE) --no-print-directory base-layers BASE_LAYERS_DEF=$(METAL_ECO_BUILD)/base/$(FLOW_TOP).def \
	  BASE_LAYERS_GDS=$(METAL_ECO_BUILD)/base/$(FLOW_TOP).gds BASE_LAYERS_ECO=$(METAL_ECO_BUILD)

# the patched copy of the RTL and bench, its file list and its synthesis, which is the reference
# netlist of the change: synthesis gives every register the phase that the layout keeps
metal-eco-source:
	rm -rf $(METAL_ECO_SOURCE) $(METAL_ECO_BUILD)/synth && mkdir -p $(METAL_ECO_SOURCE) $(METAL_ECO_BUILD)/synth
	cp -r rtl tb $(METAL_ECO_SOURCE)
	if test -r $(ECO_CHANGE).patch; then patch -p1 -d $(METAL_ECO_SOURCE) < $(ECO_CHANGE).patch; fi
	if test -r $(ECO_CHANGE).bench.patch; then patch -p1 -d $(METAL_ECO_SOURCE) < $(ECO_CHANGE).bench.patch; fi
	python3 -c "import json, re, sys; design = json.load(open('design.json')); source = sys.argv[1]; \
	  local = lambda path: f'{source}/{path}' if path.split('/')[0] in ('rtl', 'tb') else path; \
	  design['files'] = [local(path) for path in design['files']]; \
	  design['bench']['files'] = [local(path) for path in design['bench']['files']]; \
	  design['bench']['inc'] = [local(path) for path in design['bench']['inc']]; \
	  design['model'] = local(design['model']); \
	  revision = lambda path, name: (lambda found: int(found[2], 16 if found[1] == 'h' else 10))( \
	    re.search(name + r\"\s*=\s*\d+'([dh])([0-9a-fA-F]+)\", open(f'{source}/{path}').read())); \
	  design['bench'].setdefault('defines', {}).update({'VCE_BASE_REVISION': str(revision('rtl/helena_vce.sv', 'BASE_REVISION')), \
	    'VCE_METAL_REVISION': str(revision('rtl/helena_vce.sv', 'METAL_REVISION'))}); \
	  json.dump(design, open(sys.argv[2], 'w'), indent=2)" $(METAL_ECO_SOURCE) $(METAL_ECO_BUILD)/design.json
	SYNTH_FILES="$(METAL_ECO_RTL)" $(call synth_run,$(METAL_ECO_BUILD)/synth)
	$(call barred_cells,$(METAL_ECO_BUILD)/synth/$(FLOW_TOP).v)

# The layout's netlist against the patched RTL. The base's synthesis stages guide the proof,
# since the change renames no register.
METAL_ECO_EQUIVALENCE ?= $(METAL_ECO_BUILD)/equivalence
metal-eco-equivalence:
	$(call eq_check,$(METAL_ECO_EQUIVALENCE),$(METAL_ECO_NETLIST),$(FLOW_BUILD)/synth/stages,$(METAL_ECO_RTL),$(EQ_LIBS))

# The base's netlist must fail the same proof, or the proof shows nothing of the change.
.PHONY: metal-eco-equivalence-control
metal-eco-equivalence-control:
	if $(MAKE) --no-print-directory metal-eco-equivalence METAL_ECO_NETLIST=$(METAL_ECO_BUILD)/base/$(FLOW_TOP).v \
	  METAL_ECO_EQUIVALENCE=$(METAL_ECO_BUILD)/equivalence_base > $(METAL_ECO_BUILD)/equivalence_base.log 2>&1; then \
	  echo "metal-eco: the base's netlist passed the proof against the patched RTL"; exit 1; fi
	grep -x "equivalence: exit 1" $(METAL_ECO_BUILD)/equivalence_base.log \
	  || { tail $(METAL_ECO_BUILD)/equivalence_base.log; echo "metal-eco: the proof on the base's netlist failed undecided"; exit 1; }
	@echo "metal-eco: the base's netlist differs from the patched RTL, as it must"

# The change's layout judged by the sign-off under its own configuration, after the stage and
# both proofs. The DRC alone takes about 45 minutes.
METAL_ECO_CHECKS ?= slack,clocks,electrical,lvs,drc,antenna,frozen,routing
.PHONY: metal-eco-signoff
metal-eco-signoff: metal-eco
	$(MAKE) --no-print-directory metal-eco-equivalence ECO_CHANGE=$(ECO_CHANGE)
	$(MAKE) --no-print-directory metal-eco-equivalence-control ECO_CHANGE=$(ECO_CHANGE)
	signoff run signoff/$(FLOW_TOP)_trial.toml -D change=$(notdir $(ECO_CHANGE)) --only $(METAL_ECO_CHECKS) \
	  --out $(METAL_ECO_BUILD)/signoff -j $(TOOL_THREADS) > $(METAL_ECO_BUILD)/signoff.log 2>&1; \
	  status=$$?; tail -15 $(METAL_ECO_BUILD)/signoff.log; exit $$status

# Changes that the stage must refuse before it routes, each with its own error: one logic
# inverter's input moved onto another's output, a pin that the layout does not have, and for each
# kind of connection a net that it may not take. Those cells are picked from the base layout by
# their role: a leaf behind a register clock gate, a core_clk leaf and a core reset node that
# already drive eight pins, a logic gate, a node of the path reset tree and a port's driver.
METAL_ECO_FAULTS := build/metal_eco_faults
metal_eco_logic_load = import re, sys; text = open(sys.argv[1]).read(); \
  names = [name.replace(chr(92), '') for name in re.findall(r'^\s*- (\S+) sg13g2_inv_1 ', text, re.M) if not name.startswith('spare')]; \
  len(names) > 1 or sys.exit('no two inverters'); print(f'move {names[0]}/A {names[1]}/Y')
# The trial revision change under a barred list that names its partner tie's cell must be refused
# on that tie, since the layout holds no barred cell to try.
METAL_ECO_FAULT_SETTINGS_barred := FLOW_BARRED_CELLS=sg13g2_tiehi
METAL_ECO_CONNECTION_FAULTS := gated_leaf full_leaf full_node logic_reset other_domain port_net clock_net design_output

metal_eco_refused = grep -v "^\#" $(METAL_ECO_FAULTS)/$(1).edits; \
  if $(MAKE) --no-print-directory metal-eco ECO_CHANGE=$(METAL_ECO_FAULTS)/$(1) $(METAL_ECO_FAULT_SETTINGS_$(1)) \
    > $(METAL_ECO_FAULTS)/$(1).log 2>&1; then \
    echo "metal-eco: self-test fail: the $(1) change was made"; exit 1; fi; \
  grep "^metal_eco: ERROR" $(METAL_ECO_FAULTS)/$(1).log | grep -m1 -F -f $(METAL_ECO_FAULTS)/$(1).refusal \
    || { tail $(METAL_ECO_FAULTS)/$(1).log; echo "metal-eco: self-test fail: the $(1) change failed without its error"; exit 1; };

.PHONY: metal-eco-selftest
metal-eco-selftest:
	rm -rf $(METAL_ECO_FAULTS) && mkdir -p $(METAL_ECO_FAULTS)
	python3 -c "$(metal_eco_logic_load)" $(METAL_ECO_BASE_DEF) > $(METAL_ECO_FAULTS)/logic_load.edits
	echo "may move only onto a spare or tie output" > $(METAL_ECO_FAULTS)/logic_load.refusal
	sed 's|/L_HI$$|/NO_PIN|' eco/trial_revision.edits > $(METAL_ECO_FAULTS)/no_pin.edits
	echo "has no pin NO_PIN" > $(METAL_ECO_FAULTS)/no_pin.refusal
	cp eco/trial_revision.edits $(METAL_ECO_FAULTS)/barred.edits
	echo "spare_revision_0_tiehi is a sg13g2_tiehi, which the flow bars" > $(METAL_ECO_FAULTS)/barred.refusal
	python3 scripts/metal_eco_faults.py --def $(METAL_ECO_BASE_DEF) --root-gate $(METAL_ECO_CLOCK_ROOTS) \
	  --fanout $(METAL_ECO_MAX_FANOUT) > $(METAL_ECO_FAULTS)/faults.tsv
	while IFS=$$'\t' read -r fault edit refusal; do echo "$$edit" > $(METAL_ECO_FAULTS)/$$fault.edits; \
	  echo "$$refusal" > $(METAL_ECO_FAULTS)/$$fault.refusal; done < $(METAL_ECO_FAULTS)/faults.tsv
	@$(foreach fault,logic_load no_pin barred $(METAL_ECO_CONNECTION_FAULTS),$(call metal_eco_refused,$(fault)))
	@echo "metal-eco: self-test pass: all $(words logic_load no_pin barred $(METAL_ECO_CONNECTION_FAULTS)) changes were refused, each with its own error"
else
METAL_ECO_TARGETS := metal-eco metal-eco-source metal-eco-equivalence metal-eco-equivalence-control metal-eco-signoff \
  metal-eco-selftest
.PHONY: $(METAL_ECO_TARGETS)
$(METAL_ECO_TARGETS):
	@echo "$@: the metal-only stage serves helena_vce alone, not $(LEVEL)"; exit 1
endif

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

# The router's crosstalk estimate on the clock and reset tree nets of the routed layout, read in
# a session of its own from the database that the finish stage reads, or from a metal-only
# change's (CROSSTALK_ODB=build/metal_eco/NAME/metal_eco.odb). Given the table of another layout
# (CROSSTALK_BASE), the report names the nets that the router names here and not there.
CROSSTALK_ODB ?= $(FLOW_BUILD)/eco/eco.odb
CROSSTALK_OUT ?= $(FLOW_BUILD)/crosstalk
CROSSTALK_BASE ?=
$(CROSSTALK_OUT)/crosstalk.tsv: $(CROSSTALK_ODB) flow/crosstalk.tcl
	mkdir -p $(@D)
	FLOW_TREE_BUILT=1 $(call pnr_run,flow/crosstalk.tcl,$(CROSSTALK_ODB),$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	grep "^crosstalk:" $(@D)/log.txt

# $(1) base table, $(2) table: the nets with a router figure in each, and those new in the second
crosstalk_compare = python3 -c "import csv, sys; \
  named = lambda path: {row['net']: row['router_move'] for row in csv.DictReader(open(path), delimiter='\t') \
    if row['router_move'] not in ('-', '')} if 'router_move' in open(path).readline().split() \
    else sys.exit(f'crosstalk: {path} has no router_move column'); \
  base, here = named(sys.argv[1]), named(sys.argv[2]); new = sorted(set(here) - set(base)); \
  print(f'crosstalk: against {sys.argv[1]}: {len(here)} nets named here, {len(base)} there; newly named: ' \
    + (', '.join(f'{net} at {here[net]} of the supply' for net in new) or 'none')); \
  print('crosstalk: no longer named: ' + (', '.join(sorted(set(base) - set(here))) or 'none'))" $(1) $(2)

.PHONY: crosstalk crosstalk-selftest
crosstalk: $(CROSSTALK_OUT)/crosstalk.tsv
	$(if $(CROSSTALK_BASE),$(call crosstalk_compare,$(CROSSTALK_BASE),$<))

# The comparison against a copy of the table with every router figure taken out must name every
# net that the router names, and a table without the router's column must fail.
crosstalk-selftest: $(CROSSTALK_OUT)/crosstalk.tsv
	awk -F '\t' -v OFS='\t' 'NR > 1 { $$13 = "-" } { print }' $< > $(CROSSTALK_OUT)/unnamed.tsv
	awk -F '\t' 'NR > 1 && $$13 != "-" { print $$1 }' $< | sort > $(CROSSTALK_OUT)/named.txt
	test -s $(CROSSTALK_OUT)/named.txt || { echo "crosstalk: self-test fail: the router names no net here to compare"; exit 1; }
	$(call crosstalk_compare,$(CROSSTALK_OUT)/unnamed.tsv,$<) > $(CROSSTALK_OUT)/unnamed.log
	cat $(CROSSTALK_OUT)/unnamed.log
	for net in $$(cat $(CROSSTALK_OUT)/named.txt); do grep -q -F " $$net at " $(CROSSTALK_OUT)/unnamed.log \
	  || { echo "crosstalk: self-test fail: $$net was not reported newly named"; exit 1; }; done
	cut -f 1-12 $< > $(CROSSTALK_OUT)/no_column.tsv
	! $(call crosstalk_compare,$(CROSSTALK_OUT)/no_column.tsv,$<) > $(CROSSTALK_OUT)/no_column.log 2>&1
	grep "has no router_move column" $(CROSSTALK_OUT)/no_column.log
	@echo "crosstalk: self-test pass: every named net was reported new against the copy, and the table without the column failed"

# The scan stage's check of the output ports on the synthesized netlist, which must pass, and on
# two copies with an inverter between one port register and its pin, each of which must fail
# naming the port: the register moved from Q_N to Q with the inverter after it, and the register's
# Q_N driving the inverter.
SCAN_PHASE_BUILD := $(FLOW_BUILD)/scan_phase
SCAN_PHASE_FAULT ?= u_tx.pcs_word[10]$$_DFF_PP1_
SCAN_PHASE_FAULT_PORT ?= pcs_tx_data[10]
SCAN_PHASE_STYLES := q_to_inverter q_n_inverter

.PHONY: scan-phase-selftest
scan-phase-selftest: $(SYNTH_NETLIST)
	rm -rf $(SCAN_PHASE_BUILD) && mkdir -p $(SCAN_PHASE_BUILD)/intact
	$(call pnr_run,flow/scan_phase.tcl,$(SYNTH_NETLIST),$(SCAN_PHASE_BUILD)/intact) \
	  || { tail -5 $(SCAN_PHASE_BUILD)/intact/log.txt; echo "scan-phase: self-test fail: the synthesized netlist failed"; exit 1; }
	grep "^scan:" $(SCAN_PHASE_BUILD)/intact/log.txt
	@$(foreach style,$(SCAN_PHASE_STYLES),$(call scan_phase_fault,$(style)))
	@echo 'scan-phase: self-test pass: the synthesized netlist passed and both copies with an inverter failed on $(SCAN_PHASE_FAULT_PORT)'

define scan_phase_fault
	mkdir -p $(SCAN_PHASE_BUILD)/$(1); \
	  scripts/register_turn --netlist $(SYNTH_NETLIST) --register '$(SCAN_PHASE_FAULT)' --style $(1) --out $(SCAN_PHASE_BUILD)/$(1).v \
	  || exit 1; \
	  if $(call pnr_run,flow/scan_phase.tcl,$(SCAN_PHASE_BUILD)/$(1).v,$(SCAN_PHASE_BUILD)/$(1)); then \
	    echo "scan-phase: self-test fail: the $(1) copy passed"; exit 1; fi; \
	  grep "^scan: ERROR output port not driven from a register's Q or Q_N through buffers only" $(SCAN_PHASE_BUILD)/$(1)/log.txt \
	    | grep -F ': $(SCAN_PHASE_FAULT_PORT) is driven by ' | grep -F '(sg13g2_inv_1)' \
	  || { tail -5 $(SCAN_PHASE_BUILD)/$(1)/log.txt; echo "scan-phase: self-test fail: the $(1) copy did not fail on $(SCAN_PHASE_FAULT_PORT)"; exit 1; }; \
	  echo 'scan-phase: self-test pass: the $(1) copy failed on $(SCAN_PHASE_FAULT_PORT)';
endef

# equivalence of the placed netlist with the RTL
EQ_LIBS := $(FLOW_SLOW_LIBS)
$(FLOW_BUILD)/equivalence/inputs.sha: FORCE $(FLOW_BUILD)/place/place.odb
	$(call content_stamp,$(FLOW_BUILD)/place/$(FLOW_TOP).v $(RTL_FILES) $(RTL_HEADERS) $(EQ_LIBS) tools/tools.mk,$(RTL_FILES) $(call settings_of,EQ_%))

$(FLOW_BUILD)/equivalence/passed: $(FLOW_BUILD)/equivalence/inputs.sha
	$(call eq_check,$(FLOW_BUILD)/equivalence/run,$(FLOW_BUILD)/place/$(FLOW_TOP).v,$(FLOW_BUILD)/synth/stages,$(RTL_FILES),$(EQ_LIBS))
	touch $@

# CI: the flow through global placement with its checks, equivalence, early sign-off and the floorplan targets
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --def $(1) --netlist $(SYNTH_NETLIST) --settings $(LEVEL_SETTINGS) \
  --lef $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS)

.PHONY: ci-flow ci-equivalence ci-early check-floorplan
ci-flow: place
ci-equivalence: $(FLOW_BUILD)/equivalence/passed
ci-early: place
	signoff run signoff/$(FLOW_TOP).toml --early $(FLOW_BUILD)/place/$(FLOW_TOP).def --out $(FLOW_BUILD)/early \
	  -j $(TOOL_THREADS) > $(FLOW_BUILD)/early.log 2>&1; status=$$?; tail -12 $(FLOW_BUILD)/early.log; exit $$status
check-floorplan: place
	$(call CHECK_FLOORPLAN,$(FLOW_BUILD)/place/$(FLOW_TOP).def)

# Copies of the placed DEF with the port register of CHECK_FLOORPLAN_FAULT_PORT, which drives it
# from Q_N, behind an inverter and moved 200 um east of its place. Each must fail on that port,
# and the DEF as it is must pass.
CHECK_FLOORPLAN_FAULT_PORT ?= pcs_tx_data[10]
CHECK_FLOORPLAN_FAULTS := $(FLOW_BUILD)/check_floorplan_faults
check_floorplan_fault = import re, sys; source, port, case, out = sys.argv[1:]; text = open(source).read(); \
  net = re.search(r'^ *- \S+ \( PIN ' + re.escape(port) + r' \)[^;]*;', text, re.M) or sys.exit(f'no net on port {port}'); \
  driver = re.search(r'\( (\S+) (Q_N) \)', net.group(0)) or sys.exit(f'the net of {port} has no Q_N on it'); \
  head = r'^( *- ' + re.escape(driver.group(1)) + r' \S+ (?:\+ SOURCE \w+ )?\+ \w+ \( )(\d+) (\d+)'; \
  place = re.search(head, text, re.M) or sys.exit(f'{driver.group(1)} is not placed'); \
  count = lambda section, text: re.sub(r'^' + section + r' (\d+) ;', lambda m: f'{section} {int(m.group(1)) + 1} ;', text, count=1, flags=re.M); \
  add = lambda section, line, text: re.sub(r'^(' + section + r' \d+ ;\n)', lambda m: m.group(1) + line + chr(10), text, count=1, flags=re.M); \
  inverter = f'    - floorplan_fault_inverter sg13g2_inv_1 + PLACED ( {place.group(2)} {place.group(3)} ) N ;'; \
  split = f'    - floorplan_fault_net ( {driver.group(1)} Q_N ) ( floorplan_fault_inverter A ) + USE SIGNAL ;'; \
  text = text.replace(net.group(0), net.group(0).replace(driver.group(0), '( floorplan_fault_inverter Y )')) if case == 'inverter' else \
    re.sub(head, lambda m: m.group(1) + str(int(m.group(2)) + 200 * 1000) + ' ' + m.group(3), text, count=1, flags=re.M); \
  text = add('NETS', split, add('COMPONENTS', inverter, count('NETS', count('COMPONENTS', text)))) if case == 'inverter' else text; \
  open(out, 'w').write(text); print(f'check-floorplan: {case} copy: {driver.group(1)} on {port}')

# $(1) case, $(2) the message it must fail with
define check_floorplan_expect_fail
	python3 -c "$(check_floorplan_fault)" $(FLOW_BUILD)/place/$(FLOW_TOP).def '$(CHECK_FLOORPLAN_FAULT_PORT)' $(1) \
	  $(CHECK_FLOORPLAN_FAULTS)/$(1).def
	if $(call CHECK_FLOORPLAN,$(CHECK_FLOORPLAN_FAULTS)/$(1).def) > $(CHECK_FLOORPLAN_FAULTS)/$(1).log 2>&1; then \
	  echo "check-floorplan: self-test fail: the $(1) copy passed"; exit 1; fi
	grep -F 'check_floorplan: FAIL $(2)' $(CHECK_FLOORPLAN_FAULTS)/$(1).log && ! grep -q Traceback $(CHECK_FLOORPLAN_FAULTS)/$(1).log \
	  || { tail -5 $(CHECK_FLOORPLAN_FAULTS)/$(1).log; echo "check-floorplan: self-test fail: the $(1) copy did not fail with '$(2)'"; exit 1; }
	echo "check-floorplan: self-test pass: the $(1) copy failed on $(CHECK_FLOORPLAN_FAULT_PORT)"
endef

# Copies with one object of the floorplan moved, $(1) case, $(2) pin or component, $(3) its name,
# $(4) and $(5) its new x and y in um (- keeps one), $(6) the message it must fail with: a north
# pin over a north row macro, and the descriptor SRAM below the spine.
check_floorplan_move = import re, sys; source, kind, name, x, y, out = sys.argv[1:]; text = open(source).read(); \
  units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1)); \
  head = r'^( *- ' + re.escape(name) + (r' \+ NET [^;]*?\+ (?:FIXED|PLACED) \( ' if kind == 'pin' else r' \S+ (?:\+ SOURCE \w+ )?\+ \w+ \( ') + r')(-?\d+) (-?\d+)'; \
  place = re.search(head, text, re.M) or sys.exit(f'{name} is not placed'); \
  value = lambda new, old: old if new == '-' else str(round(float(new) * units)); \
  text = text[:place.start(2)] + value(x, place.group(2)) + ' ' + value(y, place.group(3)) + text[place.end(3):]; \
  open(out, 'w').write(text); print(f'check-floorplan: {kind} {name} moved to {x} {y}')
define check_floorplan_move_fail
	python3 -c "$(check_floorplan_move)" $(FLOW_BUILD)/place/$(FLOW_TOP).def $(2) '$(3)' $(4) $(5) $(CHECK_FLOORPLAN_FAULTS)/$(1).def
	if $(call CHECK_FLOORPLAN,$(CHECK_FLOORPLAN_FAULTS)/$(1).def) > $(CHECK_FLOORPLAN_FAULTS)/$(1).log 2>&1; then \
	  echo "check-floorplan: self-test fail: the $(1) copy passed"; exit 1; fi
	grep -F 'check_floorplan: FAIL $(6)' $(CHECK_FLOORPLAN_FAULTS)/$(1).log && ! grep -q Traceback $(CHECK_FLOORPLAN_FAULTS)/$(1).log \
	  || { tail -5 $(CHECK_FLOORPLAN_FAULTS)/$(1).log; echo "check-floorplan: self-test fail: the $(1) copy did not fail with '$(6)'"; exit 1; }
	echo "check-floorplan: self-test pass: the $(1) copy failed"
endef

.PHONY: check-floorplan-selftest
check-floorplan-selftest: place
	rm -rf $(CHECK_FLOORPLAN_FAULTS) && mkdir -p $(CHECK_FLOORPLAN_FAULTS)
	$(call CHECK_FLOORPLAN,$(FLOW_BUILD)/place/$(FLOW_TOP).def) > $(CHECK_FLOORPLAN_FAULTS)/intact.log 2>&1 \
	  || { grep FAIL $(CHECK_FLOORPLAN_FAULTS)/intact.log; echo "check-floorplan: self-test fail: the placed DEF failed"; exit 1; }
	grep "^check_floorplan: .* output ports driven" $(CHECK_FLOORPLAN_FAULTS)/intact.log
	$(call check_floorplan_expect_fail,inverter,ports: $(CHECK_FLOORPLAN_FAULT_PORT) has 1 inverters (floorplan_fault_inverter))
	$(call check_floorplan_expect_fail,moved,ports: register of $(CHECK_FLOORPLAN_FAULT_PORT) is )
	$(call check_floorplan_move_fail,pin_over_macro,pin,reg_wdata[0],200,-,pins: reg_wdata[0] lies over a north row macro)
	$(call check_floorplan_move_fail,below_spine,component,u_desc_queue.u_sram.u_macro,-,20,macros: $(word 1,$(FLOORPLAN_SPINE_MACROS)) is not in the spine)
	echo "check-floorplan: self-test pass: the placed DEF passed, and the copies with an inverter after the register of $(CHECK_FLOORPLAN_FAULT_PORT), with that register moved, with a north pin over a macro and with the descriptor SRAM below the spine failed"

# hand-off views: abstract, timing models of each mode and corner, netlist, parasitics,
# constraints and pin order, from the final layout
VIEWS_BUILD ?= $(LEVEL_BUILD)/views
VIEWS_SCRATCH ?= $(LEVEL_BUILD)/views_scratch
VIEWS_MODES := func shift
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_LIBS_slow_1p08V_125C := $(FLOW_SLOW_LIBS)
VIEWS_LIBS_typ_1p20V_25C := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
VIEWS_LIBS_fast_1p32V_m40C := $(FLOW_FAST_LIBS)
# The kit has one extraction model, at nominal. The slow and fast corners scale its capacitance
# by 1.12 and 0.88, as the sign-off does.
VIEWS_CAP_slow_1p08V_125C := 1.12
VIEWS_CAP_typ_1p20V_25C := 1
VIEWS_CAP_fast_1p32V_m40C := 0.88
export VIEWS_OBSTRUCTION_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
export VIEWS_SUPPLY_LAYER := TopMetal1

FINAL := $(FLOW_BUILD)/finish/$(FLOW_TOP)
VIEWS_SCRIPTS := flow/views_abstract.tcl flow/views_extract.tcl flow/cuts.tcl flow/views_timing.tcl flow/views_ports.tcl \
  flow/views_reference.tcl flow/views_check_arcs.tcl flow/views_wrapper.tcl flow/views_pad.tcl flow/views_pins.tcl \
  flow/views_pin_doc.tcl flow/views_check_abstract.tcl flow/views_check_models.tcl
VIEWS_SDC_NAMES := $(notdir $(SDC_FILES))
VIEWS_MODELS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_LIBERTY := $(foreach model,$(VIEWS_MODELS),$(VIEWS_BUILD)/$(FLOW_TOP)_$(model).lib)
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/$(FLOW_TOP)_$(corner).spef)
VIEWS_PORTS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_SCRATCH)/ports_$(mode).tsv)
VIEWS_FILES := $(VIEWS_BUILD)/$(FLOW_TOP).lef $(VIEWS_LIBERTY) $(VIEWS_BUILD)/$(FLOW_TOP).v $(VIEWS_SPEF) \
  $(addprefix $(VIEWS_BUILD)/,$(VIEWS_SDC_NAMES)) $(VIEWS_BUILD)/$(FLOW_TOP).pins.tsv
views_mode = $(firstword $(subst _, ,$(1)))
views_corner = $(patsubst $(call views_mode,$(1))_%,%,$(1))

$(VIEWS_SCRATCH)/inputs.sha: FORCE $(FINAL).def
	$(call content_stamp,$(FINAL).def $(FINAL).v $(VIEWS_SCRIPTS) $(SDC_FILES) $(KIT_FILES) $(FINISH_RC_RULES) \
	  $(VIEWS_LIBS_typ_1p20V_25C) tools/tools.mk,$(call settings_of,FLOW_% VIEWS_% FINISH_RC_RULES LAYOUT_THREADS))

# abstract
$(VIEWS_BUILD)/$(FLOW_TOP).lef: $(VIEWS_SCRATCH)/inputs.sha
	mkdir -p $(@D) $(VIEWS_SCRATCH)/abstract
	$(call pnr_run,flow/views_abstract.tcl,$(FINAL).def,$(VIEWS_SCRATCH)/abstract) || { tail -20 $(VIEWS_SCRATCH)/abstract/log.txt; exit 1; }
	grep "^views:" $(VIEWS_SCRATCH)/abstract/log.txt
	cp $(VIEWS_SCRATCH)/abstract/$(FLOW_TOP).lef $@

# The parasitics are extracted from the final DEF by OpenROAD, with the kit's rules and cut
# resistances, as the sign-off extracts them. The router's own extraction gives one net in a
# hundred over 47% more capacitance than the sign-off's on the layout of run 08.
VIEWS_PARASITICS := $(VIEWS_SCRATCH)/parasitics/$(FLOW_TOP).spef
$(VIEWS_PARASITICS): $(VIEWS_SCRATCH)/inputs.sha
	mkdir -p $(@D)
	VIEWS_DEF=$(FINAL).def VIEWS_SPEF=$@.partial openroad -no_init -threads $(TOOL_THREADS) -exit flow/views_extract.tcl \
	  > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	grep "^views:" $(@D)/log.txt
	mv $@.partial $@

# parasitics of each corner
$(VIEWS_BUILD)/$(FLOW_TOP)_%.spef: $(VIEWS_PARASITICS)
	mkdir -p $(@D)
	test -n "$(VIEWS_CAP_$*)" || { echo "views: no capacitance scale for corner $*"; exit 1; }
	grep -q '^\*C_UNIT 1 PF$$' $< || { echo "views: $< has no C_UNIT of 1 PF to scale"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEWS_CAP_$*) PF/' $< > $@.partial
	mv $@.partial $@

# Constraints of the timing models. The driving cell is left out, because the model would count
# it into every arc, the clock ports' included.
$(VIEWS_SCRATCH)/sdc/%.sdc: $(VIEWS_SCRATCH)/inputs.sha
	mkdir -p $(@D)
	grep -v '^set_driving_cell ' constraints/$*.sdc > $@
	! grep -n 'set_driving_cell' $@

# timing model of one mode and corner as the router writes it, in a session of its own
$(VIEWS_SCRATCH)/%/$(FLOW_TOP).lib: $(VIEWS_SCRATCH)/inputs.sha $(addprefix $(VIEWS_SCRATCH)/sdc/,$(VIEWS_SDC_NAMES)) $(VIEWS_SPEF)
	mkdir -p $(@D)
	test -n "$(VIEWS_LIBS_$(call views_corner,$*))" || { echo "views: no libraries for corner $(call views_corner,$*)"; exit 1; }
	VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) VIEWS_LIBS="$(VIEWS_LIBS_$(call views_corner,$*))" \
	  VIEWS_SDC=$(VIEWS_SCRATCH)/sdc/$(FLOW_TOP).$(call views_mode,$*).sdc \
	  VIEWS_SPEF=$(VIEWS_BUILD)/$(FLOW_TOP)_$(call views_corner,$*).spef VIEWS_LIBRARY=$(FLOW_TOP)_$* \
	  $(call pnr_run,flow/views_timing.tcl,$(FINAL).v,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	grep "^views:" $(@D)/log.txt

# flat timing of the final netlist at one mode and corner, as the sign-off times it
$(VIEWS_SCRATCH)/%/reference.tsv: $(VIEWS_SCRATCH)/inputs.sha $(VIEWS_SPEF)
	mkdir -p $(@D)
	VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) VIEWS_LIBS="$(VIEWS_LIBS_$(call views_corner,$*))" \
	  VIEWS_NETLIST=$(FINAL).v VIEWS_SDC=constraints/$(FLOW_TOP).$(call views_mode,$*).sdc \
	  VIEWS_SPEF=$(VIEWS_BUILD)/$(FLOW_TOP)_$(call views_corner,$*).spef VIEWS_REFERENCE=$@.partial \
	  sta -no_init -exit flow/views_reference.tcl > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	grep "^views:" $(@D)/reference.log
	mv $@.partial $@

# The port arcs of a model against the flat timing, in a wrapper under the mode's constraints:
# $(1) model, $(2) mode and corner, $(3) figures written, $(4) 1 to fail where the model is kinder.
views_arcs = VIEWS_MODEL=$(1) VIEWS_MODE=$(call views_mode,$(2)) VIEWS_CORNER=$(call views_corner,$(2)) \
  VIEWS_LIBS="$(VIEWS_LIBS_$(call views_corner,$(2)))" VIEWS_PORTS=$(VIEWS_SCRATCH)/ports_$(call views_mode,$(2)).tsv \
  VIEWS_SDC=constraints/$(FLOW_TOP).$(call views_mode,$(2)).sdc VIEWS_REFERENCE=$(VIEWS_SCRATCH)/$(2)/reference.tsv \
  VIEWS_ARCS=$(3) VIEWS_ARCS_STRICT=$(4) VIEWS_SCRATCH=$(VIEWS_SCRATCH) sta -no_init -exit flow/views_check_arcs.tcl

# The router's model leaves out the block's derates and gives one clock-to-output table for late
# and early, so it is moved arc by arc by what the flat timing shows.
$(VIEWS_SCRATCH)/%/arcs.tsv: $(VIEWS_SCRATCH)/%/$(FLOW_TOP).lib $(VIEWS_SCRATCH)/%/reference.tsv $(VIEWS_PORTS)
	$(call views_arcs,$<,$*,$@.partial,0) > $(@D)/arcs.log 2>&1 || { tail -20 $(@D)/arcs.log; exit 1; }
	grep "^views:" $(@D)/arcs.log
	mv $@.partial $@

$(VIEWS_BUILD)/$(FLOW_TOP)_%.lib: $(VIEWS_SCRATCH)/%/arcs.tsv
	mkdir -p $(@D)
	VIEWS_MODEL=$(VIEWS_SCRATCH)/$*/$(FLOW_TOP).lib VIEWS_ARCS=$< VIEWS_PADDED=$@.partial tclsh flow/views_pad.tcl
	mv $@.partial $@

# netlist and constraints as the layout and the sign-off read them
$(VIEWS_BUILD)/$(FLOW_TOP).v: $(VIEWS_SCRATCH)/inputs.sha
	mkdir -p $(@D)
	cp $(FINAL).v $@
	$(call barred_cells,$@,$@)

$(VIEWS_BUILD)/%.sdc: $(VIEWS_SCRATCH)/inputs.sha
	mkdir -p $(@D)
	cp constraints/$*.sdc $@

# ports of the final netlist in each mode, with the paths that they start or end
$(VIEWS_SCRATCH)/ports_%.tsv: $(VIEWS_SCRATCH)/inputs.sha $(addprefix $(VIEWS_SCRATCH)/sdc/,$(VIEWS_SDC_NAMES))
	VIEWS_MODE=$* VIEWS_LIBS="$(FLOW_SLOW_LIBS)" VIEWS_NETLIST=$(FINAL).v VIEWS_SDC=$(VIEWS_SCRATCH)/sdc/$(FLOW_TOP).$*.sdc \
	  VIEWS_PORTS=$@.partial sta -no_init -exit flow/views_ports.tcl > $(VIEWS_SCRATCH)/ports_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_SCRATCH)/ports_$*.log; exit 1; }
	grep "^views:" $(VIEWS_SCRATCH)/ports_$*.log
	mv $@.partial $@

# pin order of the final layout, edge by edge
$(VIEWS_BUILD)/$(FLOW_TOP).pins.tsv: $(VIEWS_SCRATCH)/inputs.sha $(VIEWS_PORTS)
	mkdir -p $(@D)
	VIEWS_DEF=$(FINAL).def VIEWS_PORTS="$(VIEWS_PORTS)" VIEWS_PINS=$@.partial tclsh flow/views_pins.tcl
	mv $@.partial $@

# Checks of the views in a folder, $(1), with the log in $(2): the abstract against the die, the
# keep-out and the netlist's ports, the timing models of each mode against the netlist's ports
# and timed paths and against each other, each model's port arcs against the flat timing, and
# the pin order table of the integration notes $(3) against the pin order view.
views_check = status=0; \
  VIEWS_DIR=$(1) VIEWS_PORTS=$(VIEWS_SCRATCH)/ports_$(firstword $(VIEWS_MODES)).tsv VIEWS_DEF=$(FINAL).def \
  tclsh flow/views_check_abstract.tcl > $(2) 2>&1 || status=1; \
  for mode in $(VIEWS_MODES); do \
    VIEWS_DIR=$(1) VIEWS_MODE=$$mode VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_PORTS=$(VIEWS_SCRATCH)/ports_$$mode.tsv \
    VIEWS_SCRATCH=$(VIEWS_SCRATCH) sta -no_init -exit flow/views_check_models.tcl >> $(2) 2>&1 || status=1; \
  done; \
  $(foreach model,$(VIEWS_MODELS),$(call views_arcs,$(1)/$(FLOW_TOP)_$(model).lib,$(model),$(basename $(2))_$(model).tsv,1) \
    >> $(2) 2>&1 || status=1;) \
  VIEWS_PINS=$(1)/$(FLOW_TOP).pins.tsv VIEWS_PIN_VIEW=$(VIEWS_BUILD)/$(FLOW_TOP).pins.tsv VIEWS_DOC=$(3) VIEWS_DOC_CHECK=1 \
  tclsh flow/views_pin_doc.tcl >> $(2) 2>&1 || status=1; \
  grep "^views:" $(2); test $$status -eq 0

.PHONY: views views-selftest pin-order
views: $(VIEWS_FILES) $(VIEWS_PORTS) $(foreach model,$(VIEWS_MODELS),$(VIEWS_SCRATCH)/$(model)/reference.tsv)
	$(call views_check,$(VIEWS_BUILD),$(VIEWS_SCRATCH)/check.log,$(LEVEL_PIN_DOC))

# The checks on faulty views, each of which must fail: the router's abstract as written, a fast
# model that carries the slow corner's values, a model that has lost a port, the router's timing
# models as written, which are kinder than the flat timing, and notes that have lost a pin.
VIEWS_FAULTS := $(VIEWS_SCRATCH)/faults
views-selftest: views
	rm -rf $(VIEWS_FAULTS) && mkdir -p $(VIEWS_FAULTS)/abstract $(VIEWS_FAULTS)/corners $(VIEWS_FAULTS)/port $(VIEWS_FAULTS)/unmoved
	cp $(filter-out %.spef,$(VIEWS_FILES)) $(VIEWS_FAULTS)/abstract
	cp $(VIEWS_SCRATCH)/abstract/abstract.lef $(VIEWS_FAULTS)/abstract/$(FLOW_TOP).lef
	! { $(call views_check,$(VIEWS_FAULTS)/abstract,$(VIEWS_FAULTS)/abstract.log,$(LEVEL_PIN_DOC)); }
	cp $(filter-out %.spef,$(VIEWS_FILES)) $(VIEWS_FAULTS)/corners
	sed 's/$(FLOW_TOP)_func_slow_1p08V_125C/$(FLOW_TOP)_func_fast_1p32V_m40C/' $(VIEWS_BUILD)/$(FLOW_TOP)_func_slow_1p08V_125C.lib \
	  > $(VIEWS_FAULTS)/corners/$(FLOW_TOP)_func_fast_1p32V_m40C.lib
	! { $(call views_check,$(VIEWS_FAULTS)/corners,$(VIEWS_FAULTS)/corners.log,$(LEVEL_PIN_DOC)); }
	cp $(filter-out %.spef,$(VIEWS_FILES)) $(VIEWS_FAULTS)/port
	sed -i 's/pin("link_up")/pin("link_down")/' $(VIEWS_FAULTS)/port/$(FLOW_TOP)_shift_typ_1p20V_25C.lib
	! { $(call views_check,$(VIEWS_FAULTS)/port,$(VIEWS_FAULTS)/port.log,$(LEVEL_PIN_DOC)); }
	cp $(filter-out %.spef,$(VIEWS_FILES)) $(VIEWS_FAULTS)/unmoved
	for model in $(VIEWS_MODELS); do cp $(VIEWS_SCRATCH)/$$model/$(FLOW_TOP).lib $(VIEWS_FAULTS)/unmoved/$(FLOW_TOP)_$$model.lib; done
	! { $(call views_check,$(VIEWS_FAULTS)/unmoved,$(VIEWS_FAULTS)/unmoved.log,$(LEVEL_PIN_DOC)); }
	grep -q "FAIL .*the model is kinder than the flat timing" $(VIEWS_FAULTS)/unmoved.log
	mkdir -p $(VIEWS_FAULTS)/notes
	cp $(filter-out %.spef,$(VIEWS_FILES)) $(VIEWS_FAULTS)/notes
	grep -v '^``scan_in\[6\]`` ' $(LEVEL_PIN_DOC) > $(VIEWS_FAULTS)/notes/$(notdir $(LEVEL_PIN_DOC))
	! { $(call views_check,$(VIEWS_FAULTS)/notes,$(VIEWS_FAULTS)/notes.log,$(VIEWS_FAULTS)/notes/$(notdir $(LEVEL_PIN_DOC))); }
	grep -q "FAIL the pin order table" $(VIEWS_FAULTS)/notes.log
	@echo "views: each faulty set of views failed its checks"

# the pin order table of the integration notes, written from the pin order view
pin-order: $(VIEWS_BUILD)/$(FLOW_TOP).pins.tsv
	VIEWS_PINS=$< VIEWS_PIN_VIEW=$< VIEWS_DOC=$(LEVEL_PIN_DOC) tclsh flow/views_pin_doc.tcl

# The router's timing models and their figures stay for views-selftest and the notes.
.SECONDARY: $(foreach model,$(VIEWS_MODELS),$(VIEWS_SCRATCH)/$(model)/$(FLOW_TOP).lib $(VIEWS_SCRATCH)/$(model)/arcs.tsv)

# clock skew, insertion, port register offsets and macro clock lead on the final layout, with the
# sign-off's extracted parasitics
CLOCK_SKEW_PARASITICS ?= $(SIGNOFF_OUT)/$(FLOW_TOP)/parasitics
CLOCK_SKEW_DEF ?= $(FLOW_BUILD)/finish/$(FLOW_TOP).def
CLOCK_SKEW_OUT ?= $(FLOW_BUILD)/clock_skew
.PHONY: clock-skew
clock-skew: $(CLOCK_SKEW_DEF)
	mkdir -p $(CLOCK_SKEW_OUT)
	scripts/clock_skew --def $< --spef-dir $(CLOCK_SKEW_PARASITICS) --config $(SIGNOFF_CONFIG) --settings $(LEVEL_SETTINGS) \
	  --out $(CLOCK_SKEW_OUT) --threads $(TOOL_THREADS) $(if $(CHECK_CHANGE),--change $(CHECK_CHANGE)) > $(CLOCK_SKEW_OUT).log 2>&1; status=$$?; cat $(CLOCK_SKEW_OUT).log; exit $$status

# A change that clocks a spare flop whose clock the layout leaves on its tie must fail on that
# flop, at the fast corner alone.
CLOCK_SKEW_FAULT_SPARE ?= spare_c4r3_sdfrbp_1_0
CLOCK_SKEW_FAULT_LEAF ?= clkbuf_leaf_203__00739_
.PHONY: clock-skew-selftest
clock-skew-selftest: $(CLOCK_SKEW_DEF)
	mkdir -p $(CLOCK_SKEW_OUT)_fault
	echo 'move $(CLOCK_SKEW_FAULT_SPARE)/CLK $(CLOCK_SKEW_FAULT_LEAF)/X' > $(CLOCK_SKEW_OUT)_fault/unmade.edits
	if scripts/clock_skew --def $< --spef-dir $(CLOCK_SKEW_PARASITICS) --config $(SIGNOFF_CONFIG) --settings $(LEVEL_SETTINGS) \
	  --out $(CLOCK_SKEW_OUT)_fault --corners fast \
	  --threads $(TOOL_THREADS) --change $(CLOCK_SKEW_OUT)_fault/unmade.edits > $(CLOCK_SKEW_OUT)_fault.log 2>&1; then \
	  echo "clock-skew: self-test fail: the unmade change passed"; exit 1; fi
	grep "^FAIL .*$(CLOCK_SKEW_FAULT_SPARE)/CLK, which the change clocks, has no clock arrival" $(CLOCK_SKEW_OUT)_fault.log \
	  || { tail $(CLOCK_SKEW_OUT)_fault.log; echo "clock-skew: self-test fail: the unmade change did not fail on its flop"; exit 1; }
	@echo "clock-skew: self-test pass: the unmade change failed on $(CLOCK_SKEW_FAULT_SPARE)/CLK"

# supply feed points, written to a committed file of the sign-off configuration
.PHONY: power-sources
power-sources: $(FLOW_BUILD)/finish/$(FLOW_TOP).def
	scripts/power_sources --def $< --pitch $(POWER_CHIP_PITCH) $(POWER_CHIP_OFFSETS) > signoff/$(FLOW_TOP).power.toml

# the README's small layout picture, committed and made by this rule
.PHONY: picture
picture: $(FLOW_BUILD)/finish/$(FLOW_TOP).def flow/image.tcl
	FLOW_DEF=$< FLOW_IMAGE=doc/images/$(FLOW_TOP).png FLOW_IMAGE_RESOLUTION=4.0 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/image.tcl > $(FLOW_BUILD)/finish/picture.log 2>&1 || { tail $(FLOW_BUILD)/finish/picture.log; exit 1; }

# the picture that marks the spare clusters and revision ties on the routed layout, committed and
# made by this rule
.PHONY: spares-picture
spares-picture: $(FLOW_BUILD)/gds/$(FLOW_TOP).gds $(FLOW_BUILD)/finish/$(FLOW_TOP).def flow/spares_image.py
	klayout -zz -rd gds=$< -rd design_def=$(FLOW_BUILD)/finish/$(FLOW_TOP).def -rd cell_lef=$(FLOW_CELL_LEF) \
	  -rd lyp=$(PLATFORM)/sg13g2.lyp -rd out=doc/images/$(FLOW_TOP)_spares.png -rd width_px=1600 \
	  -r flow/spares_image.py > $(FLOW_BUILD)/finish/spares_picture.log 2>&1 || { tail $(FLOW_BUILD)/finish/spares_picture.log; exit 1; }
	grep "^spares image:" $(FLOW_BUILD)/finish/spares_picture.log
