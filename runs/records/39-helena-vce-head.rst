39 helena_vce at the head, signed off
=====================================

``make signoff LEVELS=helena_vce`` at the default thread count
(``TOOL_THREADS`` 4, ``LAYOUT_THREADS`` 6) from a clean checkout of
``2ee118f``, beside run 38 on the same machine, 84 minutes. The commit holds
both levels, the frozen RTL of ``helena_vce_sp`` and ``helena_vce``'s recorded
figures with the bench's three new ones (run 36). The final DEF equals release
1.4's byte for byte, and the run ended in SIGNOFF PASS with 31 checks, the
record of every figure included, and every own check, proof and self-test
passed::

   release-def: pass: the final DEF equals the released one
   PASS  equiv        6 of 6 items passed, 43 s
   PASS  drc          3 of 3 items passed, 2821 s
   PASS  mutants      2 of 2 items passed, 3164 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 34 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS helena_vce: 31 passed; not applicable: frozen, rebuilt, levels
   clock_skew: PASS, 0 faults
   reset_arrivals: PASS, 0 faults
   spare_cells: pass
   glitch: pass: every flop keeps its state in 40 cases
   scan_shift: pass: 8 chains, each pattern intact
   register_check: pass: every register keeps its cell kind, its clear and set, and the output that it drives
   barred_cells: pass: no setting and none of 2 files holds sg13g2_sdfbbp_1
   check_floorplan: pass
   fold-in: passed
   base_layers: PASS every component and every layer below Metal1 as in the base
   signoff: helena_vce: command exit 0, own checks passed

Every figure is run 32's (setup +1.048 ns, hold +0.118 ns, power 26.84 mW,
cell area 701,632 um2), so no release 1.4 figure moved, and no name of
``helena_vce``'s netlist changed: synthesis gives release 1.4's netlist byte
for byte from the split top.
