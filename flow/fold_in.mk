# Outside the build from base revision 15 on, whose RTL differs from release 1.2.1's beyond the flag;
# it runs from a checkout of commit 0ceb388.
#
# The fold-in proof: release 1.2.1's STATUS bit 6, made in metal alone, now stands in the RTL.
#
# The reference is release 1.2.1's patched RTL, built from its release commit with its own patch
# (git archive and git show of that commit), so that it depends on no file of the head. The
# equivalence tool proves a synthesized netlist against RTL, so one side is synthesized: the
# reference, once, by the project's synthesis, whose stages guide every proof. The new RTL and its
# two controls are the RTL side, each a copy of rtl/ that differs from the others only in the
# lines that it rewrites. So the controls run the very netlist, stages and job of the proof, and no
# synthesis stands between a rewritten line and the proof that must see it (synthesis drops or
# joins registers that are constant or equal from reset on, which could hide a control's change).
# One synthesis serves all three proofs.
#
#   make fold-in                  the reference, the proof and both controls; any failure fails it
#   make fold-in-proof            the new RTL at base revision 12, metal revision 1 must pass
#   make fold-in-control-revision the new RTL at the head's revision must fail naming the REVISION
#                                 bits of reg_rdata that differ, and no other output
#   make fold-in-control-clear    the new RTL at 12 and 1 without the flag's clear term must fail
#                                 naming reg_rdata[6] alone; where the tool cannot decide within
#                                 its budget (exit 2), the bench on that RTL must fail at bit 6
#
# Each proof leaves result.txt in its folder: its exit code, its time and the outputs it names.

FOLD_IN := build/fold_in
FOLD_IN_RELEASE := cb82ce8
FOLD_IN_REFERENCE := $(FOLD_IN)/reference
# the reference's revision, and the head's as rtl/ sets it
FOLD_IN_REFERENCE_BASE := 12
FOLD_IN_REFERENCE_METAL := 1
# read from helena_vce's top in rtl/, so that the proof follows each new base revision (release 1.4
# reads 14)
FOLD_IN_HEAD_BASE := $(shell sed -n "s/^ *parameter logic \[7:0\] BASE_REVISION = 8'h\([0-9A-Fa-f][0-9A-Fa-f]\)\b.*/\1/p" rtl/helena_vce.sv)
FOLD_IN_HEAD_METAL := $(shell sed -n "s/^ *parameter logic \[3:0\] METAL_REVISION = 4'd\([0-9]*\).*/\1/p" rtl/helena_vce.sv)
# the flag's clear term in the new RTL, which the second control takes out
FOLD_IN_CLEAR_TERM := && !status_read
# The trial configuration reads its design file from build/metal_eco/$change, so the second
# control's bench copy stands there.
FOLD_IN_CLEAR_BENCH_NAME := fold_in_clear_removed
FOLD_IN_CLEAR_BENCH := build/metal_eco/$(FOLD_IN_CLEAR_BENCH_NAME)
FOLD_IN_CLEAR_MESSAGE := STATUS bit 6 reads 1 with no loss of sync counted since the last read

fold_in_rtl = $(addprefix $(FOLD_IN)/$(1)/,$(RTL_FILES))

.PHONY: fold-in fold-in-reference fold-in-sources fold-in-proof fold-in-control-revision fold-in-control-clear \
  fold-in-equivalence fold-in-clear-bench

# release 1.2.1's RTL from its release commit, its own patch on it, and its synthesis with stages
fold-in-reference:
	rm -rf $(FOLD_IN_REFERENCE) && mkdir -p $(FOLD_IN_REFERENCE)/source $(FOLD_IN_REFERENCE)/synth
	git archive $(FOLD_IN_RELEASE) rtl | tar -x -C $(FOLD_IN_REFERENCE)/source
	git show $(FOLD_IN_RELEASE):eco/link_lost.patch > $(FOLD_IN_REFERENCE)/link_lost.patch
	patch -p1 -d $(FOLD_IN_REFERENCE)/source < $(FOLD_IN_REFERENCE)/link_lost.patch
	git show $(FOLD_IN_RELEASE):design.json | python3 -c "import json, sys; \
	  print(' '.join(sys.argv[1] + '/' + path for path in json.load(sys.stdin)['files']))" $(FOLD_IN_REFERENCE)/source \
	  > $(FOLD_IN_REFERENCE)/files.txt
	for file in $$(cat $(FOLD_IN_REFERENCE)/files.txt); do test -r $$file || { echo "fold-in: $$file not found"; exit 1; }; done
	SYNTH_FILES="$$(cat $(FOLD_IN_REFERENCE)/files.txt)" $(call synth_run,$(FOLD_IN_REFERENCE)/synth)
	$(call barred_cells,$(FOLD_IN_REFERENCE)/synth/$(FLOW_TOP).v)

# $(1) file, $(2) text, $(3) replacement: the text must stand in the file exactly once
fold_in_rewrite = python3 -c "import sys; path, old, new = sys.argv[1:4]; text = open(path).read(); \
  count = text.count(old); count == 1 or sys.exit(f'fold-in: {old!r} stands {count} times in {path}, not once'); \
  open(path, 'w').write(text.replace(old, new)); print(f'fold-in: {path}: {old!r} -> {new!r}')" $(1) '$(2)' '$(3)'

# $(1) case: a copy of rtl/ and tb/'s design file for it, with the revision defines that its
# constants give; $(2) base revision and $(3) metal revision, as two hex digits and one
define fold_in_source
	rm -rf $(FOLD_IN)/$(1) && mkdir -p $(FOLD_IN)/$(1)
	cp -r rtl $(FOLD_IN)/$(1)/rtl
	$(if $(filter-out $(FOLD_IN_HEAD_BASE),$(2)),$(call fold_in_rewrite,$(FOLD_IN)/$(1)/rtl/helena_vce.sv,BASE_REVISION = 8'"'"'h$(FOLD_IN_HEAD_BASE),BASE_REVISION = 8'"'"'h$(2)))
	$(if $(filter-out $(FOLD_IN_HEAD_METAL),$(3)),$(call fold_in_rewrite,$(FOLD_IN)/$(1)/rtl/helena_vce.sv,METAL_REVISION = 4'"'"'d$(FOLD_IN_HEAD_METAL),METAL_REVISION = 4'"'"'d$(3)))
	python3 -c "import json, sys; design = json.load(open('design.json')); \
	  design['files'] = [sys.argv[1] + '/' + path for path in design['files']]; \
	  design['bench']['defines'].update({'VCE_BASE_REVISION': str(int(sys.argv[2], 16)), 'VCE_METAL_REVISION': str(int(sys.argv[3], 16))}); \
	  json.dump(design, open(sys.argv[4], 'w'), indent=2)" $(FOLD_IN)/$(1) $(2) $(3) $(FOLD_IN)/$(1)/design.json
	python3 -c "$(revision_defines)" $(FOLD_IN)/$(1)/design.json
endef

# the new RTL at the reference's revision, as it is, and at the reference's revision without the
# flag's clear term
fold-in-sources:
	$(call fold_in_source,new_12_1,$(FOLD_IN_REFERENCE_BASE),$(FOLD_IN_REFERENCE_METAL))
	$(call fold_in_source,new_head,$(FOLD_IN_HEAD_BASE),$(FOLD_IN_HEAD_METAL))
	$(call fold_in_source,clear_removed,$(FOLD_IN_REFERENCE_BASE),$(FOLD_IN_REFERENCE_METAL))
	$(call fold_in_rewrite,$(FOLD_IN)/clear_removed/rtl/vce_csr.sv,$(FOLD_IN_CLEAR_TERM),)

# one proof of FOLD_IN_CASE's RTL against the reference's netlist; its result file holds the exit
# code, the time and the outputs that the tool names
FOLD_IN_CASE ?= new_12_1
fold-in-equivalence:
	$(call eq_check,$(FOLD_IN)/$(FOLD_IN_CASE)/equivalence,$(FOLD_IN_REFERENCE)/synth/$(FLOW_TOP).v,$(FOLD_IN_REFERENCE)/synth/stages,$(call fold_in_rtl,$(FOLD_IN_CASE)),$(EQ_LIBS))

# $(1) case: runs its proof, and writes its exit code, time and the outputs named to result.txt
define fold_in_run
	start=$$(date +%s); \
	  $(MAKE) --no-print-directory fold-in-equivalence FOLD_IN_CASE=$(1) > $(FOLD_IN)/$(1)/equivalence.log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  status=$$(sed -n 's/^equivalence: exit //p' $(FOLD_IN)/$(1)/equivalence.log); \
	  python3 -c "import json, sys; case, status, seconds, path = sys.argv[1:5]; \
	    report = json.load(open(path)); differences = report.get('comparison', {}).get('differences', []); \
	    named = sorted({name for item in differences for name in (item.get('golden'), item.get('candidate')) if name}); \
	    lines = [f'case {case}', f'exit {status or \"none\"}', f'seconds {seconds}', \
	      f'tool wall_s {report[\"resources\"][\"wall_s\"]:.1f}', f'verdict {report[\"verdict\"]}', f'why {report[\"why\"]}', \
	      'named ' + (' '.join(named) or 'none')]; \
	    open(sys.argv[5], 'w').write('\n'.join(lines) + '\n'); print('fold-in: ' + '; '.join(lines))" \
	    $(1) "$$status" $$seconds $(FOLD_IN)/$(1)/equivalence/report.json $(FOLD_IN)/$(1)/result.txt \
	  || { tail $(FOLD_IN)/$(1)/equivalence.log; echo "fold-in: the proof of $(1) left no report"; \
	       printf 'case $(1)\nexit %s\nseconds %s\nnamed none\n' "$${status:-none}" $$seconds > $(FOLD_IN)/$(1)/result.txt; }
endef

# the new RTL at 12 and 1 must be proved equal to the reference; exit 2 (undecided) fails it
fold-in-proof:
	$(call fold_in_run,new_12_1)
	grep -qx "exit 0" $(FOLD_IN)/new_12_1/result.txt \
	  || { echo "fold-in: FAIL the new RTL at revision $(FOLD_IN_REFERENCE_BASE) $(FOLD_IN_REFERENCE_METAL) is not proved equal to the reference ($$(grep ^exit $(FOLD_IN)/new_12_1/result.txt))"; exit 1; }
	@echo "fold-in: the new RTL at revision $(FOLD_IN_REFERENCE_BASE) $(FOLD_IN_REFERENCE_METAL) is proved equal to release 1.2.1's patched RTL"

# $(1) case, $(2) the outputs that it may name, at least one of them
fold_in_named = python3 -c "import sys; named = open(sys.argv[1]).read().split('\nnamed ', 1)[1].split(); \
  allowed = set(sys.argv[2].split()); \
  sys.exit(0 if named and named != ['none'] and set(named) <= allowed else \
    f'fold-in: FAIL $(1) names {\" \".join(named)}, not only {\" \".join(sorted(allowed))}')" $(FOLD_IN)/$(1)/result.txt '$(2)'

# the REVISION bits in which the head's revision differs from 12 and 1
FOLD_IN_REVISION_BITS = $(shell python3 -c "print(' '.join(f'reg_rdata[{bit}]' for bit in range(16) \
  if ((0x$(FOLD_IN_HEAD_BASE) << 8 | 0x$(FOLD_IN_HEAD_METAL)) ^ (0x$(FOLD_IN_REFERENCE_BASE) << 8 | 0x$(FOLD_IN_REFERENCE_METAL))) >> bit & 1))")

# The new RTL as it is must fail, on the REVISION bits alone; a pass or an undecided proof fails it.
fold-in-control-revision:
	$(call fold_in_run,new_head)
	grep -qx "exit 1" $(FOLD_IN)/new_head/result.txt \
	  || { echo "fold-in: FAIL the new RTL at revision $(FOLD_IN_HEAD_BASE) $(FOLD_IN_HEAD_METAL) did not fail the proof ($$(grep ^exit $(FOLD_IN)/new_head/result.txt))"; exit 1; }
	$(call fold_in_named,new_head,$(FOLD_IN_REVISION_BITS))
	@echo "fold-in: the new RTL at revision $(FOLD_IN_HEAD_BASE) $(FOLD_IN_HEAD_METAL) fails, naming $$(sed -n 's/^named //p' $(FOLD_IN)/new_head/result.txt) of $(FOLD_IN_REVISION_BITS)"

# The new RTL without the flag's clear term must fail at reg_rdata[6] alone. Where the tool cannot
# decide (exit 2), the bench on that RTL must fail with the flag's message.
fold-in-control-clear:
	$(call fold_in_run,clear_removed)
	status=$$(sed -n 's/^exit //p' $(FOLD_IN)/clear_removed/result.txt); \
	  case "$$status" in \
	    1) $(call fold_in_named,clear_removed,reg_rdata[6]) || exit 1; \
	       echo "fold-in: the new RTL without the flag's clear term fails, naming reg_rdata[6]" ;; \
	    2) echo "fold-in: the proof of the new RTL without the flag's clear term is undecided within its budget (exit 2); the bench on that RTL stands in"; \
	       $(MAKE) --no-print-directory fold-in-clear-bench ;; \
	    0) echo "fold-in: FAIL the new RTL without the flag's clear term passed the proof"; exit 1 ;; \
	    *) echo "fold-in: FAIL the proof of the new RTL without the flag's clear term did not end (exit $$status)"; exit 1 ;; \
	  esac

# the sign-off's bench on the RTL without the clear term, from a design file naming that copy
fold-in-clear-bench:
	rm -rf $(FOLD_IN_CLEAR_BENCH) && mkdir -p $(FOLD_IN_CLEAR_BENCH)
	cp $(FOLD_IN)/clear_removed/design.json $(FOLD_IN_CLEAR_BENCH)/design.json
	start=$$(date +%s); \
	  if signoff run signoff/$(FLOW_TOP)_trial.toml -D change=$(FOLD_IN_CLEAR_BENCH_NAME) --only bench \
	    --out $(FOLD_IN)/clear_removed/bench -j $(TOOL_THREADS) > $(FOLD_IN)/clear_removed/bench.log 2>&1; then \
	    echo "fold-in: FAIL the bench passed on the RTL without the flag's clear term"; exit 1; fi; \
	  echo "bench seconds $$(( $$(date +%s) - start ))" >> $(FOLD_IN)/clear_removed/result.txt
	grep -m3 "$(FOLD_IN_CLEAR_MESSAGE)" $(FOLD_IN)/clear_removed/bench.log \
	  || { tail $(FOLD_IN)/clear_removed/bench.log; echo "fold-in: FAIL the bench failed on the RTL without the flag's clear term without the flag's message"; exit 1; }
	echo "bench failed with: $(FOLD_IN_CLEAR_MESSAGE)" >> $(FOLD_IN)/clear_removed/result.txt
	@echo "fold-in: the bench fails on the RTL without the flag's clear term, at bit 6"

$(if $(filter 1,$(words $(FOLD_IN_HEAD_BASE)) $(words $(FOLD_IN_HEAD_METAL))),,$(error fold-in: the base or metal revision of rtl/ could not be read (base '$(FOLD_IN_HEAD_BASE)', metal '$(FOLD_IN_HEAD_METAL)')))

# the whole fold-in: each step runs whatever the others give, and any failure fails the target
fold-in:
	$(MAKE) --no-print-directory fold-in-reference
	$(MAKE) --no-print-directory fold-in-sources
	status=0; \
	  $(MAKE) --no-print-directory fold-in-proof || status=1; \
	  $(MAKE) --no-print-directory fold-in-control-revision || status=1; \
	  $(MAKE) --no-print-directory fold-in-control-clear || status=1; \
	  cat $(FOLD_IN)/new_12_1/result.txt $(FOLD_IN)/new_head/result.txt $(FOLD_IN)/clear_removed/result.txt; \
	  echo "fold-in: $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; exit $$status
