GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
POPPY := poppy
TOOL_THREADS ?= 4
EQ_BUDGET_S ?= 900

# synthesis, with the stages that guide the equivalence check
SYNTH_SCRIPT := tools/synth.tcl
synth_run = SYNTH_OUT=$(1) SYNTH_THREADS=$(TOOL_THREADS) $(GATESYN) $(SYNTH_SCRIPT) > $(1)/log.txt 2>&1 \
  || { tail -20 $(1)/log.txt; exit 1; }; grep -E "FLOW-040|PROOF-001" $(1)/log.txt

# placement and routing: a stage script of flow/ with its input database or netlist
pnr_run = FLOW_THREADS=$(LAYOUT_THREADS) FLOW_IN=$(2) FLOW_OUT=$(3) $(LAYPNR) -exit $(1) > $(3)/log.txt 2>&1

# Equivalence of a layout netlist with the RTL, in the real folder $(1), inputs one below it:
# $(2) netlist, $(3) synthesis stages, $(4) RTL files, $(5) Liberty files. The scan outputs
# leave both designs and scan_en is held at 0. The run starts from the three resets, held for
# the core reset's minimum length, and a register that no reset sets (held request data,
# FIFO storage) may take any value after it.
define eq_check
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(FLOW_TOP) $(foreach lib,$(5),--lib $(lib)) --remove-port scan_out \
	  --threads $(TOOL_THREADS) -o $(1)/in/ref.v --findings $(1)/in/ref.found $(4) > $(1)/ref.log 2>&1 \
	  || { tail $(1)/ref.log; exit 1; }
	python3 -c "import re, sys; head, body = open(sys.argv[1]).read().split(');', 1); \
	  head = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', head, count=1); \
	  body = re.sub(r'\boutput\s+(\[7:0\]\s*)?scan_out;', r'wire \1scan_out;', body, count=1); \
	  open(sys.argv[2], 'w').write(head + ');' + body)" $(2) $(1)/in/net.v
	cp -r $(3) $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(FLOW_TOP)'"; \
	  echo "verilog_design2_top: '$(FLOW_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(5)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, rx_clk, reg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {core_rst_n: 0, rx_rst_n: 0, reg_rst_n: 0}"; \
	  echo "reset_cycles: 34"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > log.txt 2>&1; status=$$?; \
	  tail -5 log.txt; echo "equivalence: exit $$status"; test $$status -eq 0
endef
comma := ,
space := $(eval) $(eval)

# four-state simulation of a file list: $(1) file list, $(2) top module, $(3) log
sim_run = $(POPPY) sim -f $(1) --top $(2) -nospecify --threads $(TOOL_THREADS) > $(3) 2>&1

# every tool that the flow and sign-off call, preinstalled on this kind of machine
.PHONY: tools-check
tools-check:
	@for tool in signoff $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY) verilator openroad klayout; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
