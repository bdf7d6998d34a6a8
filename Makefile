# make ci        what CI runs: lock, design, bench, coverage and mutant checks, the buffer
#                SRAM model check, the flow through global placement, equivalence, early
#                sign-off and the floorplan check
# make signoff   release 1.3: every stage to GDS, the views, the sign-off command, the proofs, the
#                metal-only stage on the layout, and the own checks with their self-tests
# make fold-in   the proof that the RTL at release 1.2.1's revision equals release 1.2.1's patched
#                RTL, built from its release commit, with its two controls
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

# the fold-in proof of release 1.2.1's change in the RTL, against its release commit
include flow/fold_in.mk

SIGNOFF_CONFIG := signoff/$(FLOW_TOP).toml
SIGNOFF_OUT := build/signoff
# --record or --release for the whole run of make signoff
SIGNOFF_FLAGS ?=

# the whole sign-off
include flow/signoff.mk

.PHONY: ci bench-check model revision-defines revision-defines-selftest

# The bench expects REVISION from the defines VCE_BASE_REVISION and VCE_METAL_REVISION of a design
# file, since a netlist keeps no parameter. They must equal BASE_REVISION and METAL_REVISION of the
# design file's own top, read from the file of its file list named after the top, each found there
# exactly once.
REVISION_DESIGN ?= design.json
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
	mkdir -p build/revision_defines
	python3 -c "import json, sys; design = json.load(open(sys.argv[1])); defines = design['bench']['defines']; \
	  defines['VCE_BASE_REVISION'] = str(int(defines['VCE_BASE_REVISION']) - 1); \
	  json.dump(design, open(sys.argv[2], 'w'), indent=2)" $(REVISION_DESIGN) build/revision_defines/design.json
	if python3 -c "$(revision_defines)" build/revision_defines/design.json > build/revision_defines/log.txt 2>&1; then \
	  cat build/revision_defines/log.txt; echo "revision defines: self-test fail: a wrong base revision passed"; exit 1; fi
	grep "^revision defines: FAIL VCE_BASE_REVISION is " build/revision_defines/log.txt \
	  || { cat build/revision_defines/log.txt; echo "revision defines: self-test fail: no message on the wrong base revision"; exit 1; }
	@echo "revision defines: self-test pass: a design file with the base revision one step off failed"

# lock, sources, bench, coverage and mutants, after the revision defines
bench-check: revision-defines revision-defines-selftest
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench \
	  -j $(TOOL_THREADS) > $(SIGNOFF_OUT)/bench.log 2>&1; status=$$?; tail -15 $(SIGNOFF_OUT)/bench.log; exit $$status

ci: bench-check check-sram-model ci-flow ci-equivalence ci-early check-floorplan

# protocol models
model:
	$(MAKE) -C murphi BUILD=$(abspath build)/murphi
