# make ci        what CI runs: lock, design, bench, coverage and mutant checks, the buffer
#                SRAM model check, the flow through global placement, equivalence, early
#                sign-off and the floorplan check
# make signoff   release 1.2.1: every stage of release 1.2 to GDS and its digest, the metal-only
#                change eco/link_lost on it, then the sign-off command and own scripts on the
#                changed layout
# make signoff-base
#                release 1.2's layout under the block's own sign-off configuration
# make model     the protocol models, outside CI
# make metal-eco-signoff ECO_CHANGE=eco/NAME
#                a metal-only change on the routed layout, its proofs and its sign-off

SHELL := /bin/bash

include tools/tools.mk
include flow/config.mk

# layout flow: synthesis to placement
include flow/flow.mk

# own checks: scan shift and four-state reset
include scripts/checks.mk

# release 1.2.1: the metal-only change on the rebuilt release 1.2 layout, and the sign-off
include flow/change.mk

SIGNOFF_CONFIG := signoff/$(FLOW_TOP).toml
SIGNOFF_OUT := build/signoff
# --record or --release for the whole run of make signoff
SIGNOFF_FLAGS ?=

.PHONY: ci bench-check change-bench-check model

# lock, sources, bench, coverage and mutants
bench-check:
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench \
	  -j $(TOOL_THREADS) > $(SIGNOFF_OUT)/bench.log 2>&1; status=$$?; tail -15 $(SIGNOFF_OUT)/bench.log; exit $$status

# the change's patches on a copy of the RTL and bench, and its design and bench checks
change-bench-check:
	$(MAKE) --no-print-directory metal-eco-source ECO_CHANGE=$(CHANGE)
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(CHANGE_CONFIG) --only design,bench --out $(SIGNOFF_OUT)/change_bench -j $(TOOL_THREADS) \
	  > $(SIGNOFF_OUT)/change_bench.log 2>&1; status=$$?; tail -8 $(SIGNOFF_OUT)/change_bench.log; exit $$status

ci: bench-check change-bench-check check-sram-model ci-flow ci-equivalence ci-early check-floorplan

# protocol models
model:
	$(MAKE) -C murphi BUILD=$(abspath build)/murphi
