# make ci        what CI runs: lock, design, bench, coverage and mutant checks, the buffer
#                SRAM model check, the flow through global placement, equivalence, early
#                sign-off and the floorplan check
# make signoff   release 1.3: every stage to GDS, the views, the sign-off command, the proofs, the
#                metal-only stage on the layout, and the own checks with their self-tests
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

SIGNOFF_CONFIG := signoff/$(FLOW_TOP).toml
SIGNOFF_OUT := build/signoff
# --record or --release for the whole run of make signoff
SIGNOFF_FLAGS ?=

# the whole sign-off
include flow/signoff.mk

.PHONY: ci bench-check model

# lock, sources, bench, coverage and mutants
bench-check:
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench \
	  -j $(TOOL_THREADS) > $(SIGNOFF_OUT)/bench.log 2>&1; status=$$?; tail -15 $(SIGNOFF_OUT)/bench.log; exit $$status

ci: bench-check check-sram-model ci-flow ci-equivalence ci-early check-floorplan

# protocol models
model:
	$(MAKE) -C murphi BUILD=$(abspath build)/murphi
