# make ci        what CI runs: the SRAM model checks, and for each level the lock, design,
#                bench, coverage and mutant checks, the flow through global placement,
#                equivalence, early sign-off and the floorplan check
# make signoff   for each level: every stage to GDS, the views, the sign-off command, the proofs
#                and the own checks with their self-tests; for helena_vce also the metal-only
#                stage on the layout (LEVELS=helena_vce or LEVELS=helena_vce_sp for one level)
# make TARGET LEVEL=helena_vce_sp
#                a stage or check of the derivative; helena_vce without LEVEL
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
SIGNOFF_OUT := $(LEVEL_BUILD)/signoff
# --record or --release for the whole run of make signoff
SIGNOFF_FLAGS ?=

# the whole sign-off
include flow/signoff.mk

.PHONY: ci ci-level bench-check model revision-defines revision-defines-selftest

# The bench expects REVISION from the defines VCE_BASE_REVISION and VCE_METAL_REVISION of a design
# file, since a netlist keeps no parameter. They must equal BASE_REVISION and METAL_REVISION of the
# design file's own top, read from the file of its file list named after the top, each found there
# exactly once.
REVISION_DESIGN ?= $(LEVEL_DESIGN)
revision_defines = import json, re, sys; design = json.load(open(sys.argv[1])); defines = design['bench'].get('defines', {}); \
  once = lambda found, what: found[0] if len(found) == 1 else sys.exit(f'revision defines: FAIL {what} {len(found)} times'); \
  source = lambda module: once([path for path in design['files'] if path.split('/')[-1] == module], f'{module} is in the file list of {sys.argv[1]}'); \
  constant = lambda name, path: (lambda base, digits: int(digits, 16 if base == 'h' else 10))( \
    *once(re.findall(name + r'\s*=\s*\d+\x27([dh])([0-9a-fA-F]+)', open(path).read()), f'{name} is set in {path}')); \
  judged = [(str(defines.get(define)) == str(constant(name, source(module))), \
    f'{define} is {defines.get(define)}, {source(module)} sets {name} to {constant(name, source(module))}') \
    for define, name, module in [('VCE_BASE_REVISION', 'BASE_REVISION', design['top'] + '.sv'), ('VCE_METAL_REVISION', 'METAL_REVISION', design['top'] + '.sv')]]; \
  wrong = [text for equal, text in judged if not equal]; \
  print('revision defines: ' + ('FAIL ' + '; '.join(wrong) if wrong else '; '.join(text for equal, text in judged))); sys.exit(1 if wrong else 0)

revision-defines:
	python3 -c "$(revision_defines)" $(REVISION_DESIGN)

# a copy of the design file with the base revision's define one step off must fail
revision-defines-selftest:
	mkdir -p $(LEVEL_BUILD)/revision_defines
	python3 -c "import json, sys; design = json.load(open(sys.argv[1])); defines = design['bench']['defines']; \
	  defines['VCE_BASE_REVISION'] = str(int(defines['VCE_BASE_REVISION']) - 1); \
	  json.dump(design, open(sys.argv[2], 'w'), indent=2)" $(REVISION_DESIGN) $(LEVEL_BUILD)/revision_defines/design.json
	if python3 -c "$(revision_defines)" $(LEVEL_BUILD)/revision_defines/design.json > $(LEVEL_BUILD)/revision_defines/log.txt 2>&1; then \
	  cat $(LEVEL_BUILD)/revision_defines/log.txt; echo "revision defines: self-test fail: a wrong base revision passed"; exit 1; fi
	grep "^revision defines: FAIL VCE_BASE_REVISION is " $(LEVEL_BUILD)/revision_defines/log.txt \
	  || { cat $(LEVEL_BUILD)/revision_defines/log.txt; echo "revision defines: self-test fail: no message on the wrong base revision"; exit 1; }
	@echo "revision defines: self-test pass: a design file with the base revision one step off failed"

# lock, sources, bench, coverage and mutants, after the revision defines
bench-check: revision-defines revision-defines-selftest
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench \
	  -j $(TOOL_THREADS) > $(SIGNOFF_OUT)/bench.log 2>&1; status=$$?; tail -15 $(SIGNOFF_OUT)/bench.log; exit $$status

# The levels of make ci and make signoff, in turn. Each level goes on after a failure of the other,
# and the target fails at the end.
LEVELS ?= $(ALL_LEVELS)
$(foreach level,$(LEVELS),$(if $(filter $(level),$(ALL_LEVELS)),,$(error LEVELS names $(level), not one of $(ALL_LEVELS))))
levels_each = failed=""; for level in $(LEVELS); do \
  $(MAKE) --no-print-directory LEVEL=$$level $(1) || failed="$$failed $$level"; done; \
  test -z "$$failed" || { echo "$(2): failed on$$failed"; exit 1; }; echo "$(2): passed on $(LEVELS)"

# Within a level the bench runs beside the flow, and each part goes on after another fails.
ci: check-sram-model
	$(call levels_each,-k -j 2 --output-sync=target ci-level,ci)

ci-level: bench-check ci-flow ci-equivalence ci-early check-floorplan

# protocol models
model:
	$(MAKE) -C murphi BUILD=$(abspath build)/murphi
