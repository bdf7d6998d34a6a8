18 release 1.1 under the release bars
=====================================

``make signoff SIGNOFF_FLAGS=--release TOOL_THREADS=7`` from a clean checkout
of commit ``9c55ced``, the release commit of release 1.1. Its design, scripts
and constraints are those of ``9c228f5`` (run 17), and it adds run 16's
figures in ``runs/signoff.csv``, its record and the README. Every stage was
rebuilt, in 29 minutes, and the run ended in SIGNOFF PASS with 31 checks, the
record of run 16's figures included, and the project's own checks passed::

   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed, 957 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 42 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS helena_vce: 31 passed; not applicable: frozen, rebuilt, levels
   clock_skew: PASS, 0 faults
   reset_arrivals: PASS, 0 faults
   scan_shift: pass: 8 chains, each pattern intact
   reset_x_check: pass (build/flow/finish/helena_vce.v): no control output unknown after the resets
   signoff: command exit 0, own checks passed

The final DEF equals that of runs 16 and 17 byte for byte, and every figure
of the sign-off equals run 16's (power 26.527 mW, setup +1.047 ns, hold
+0.129 ns, standard-cell area 681,088 um2). Under the release bars the DRC ran
the kit's main deck without its extra rules, which ran on the same layout in
runs 16 and 17. The release bars refused no open row: neither row of
``signoff/pending`` names an item of a check that the sign-off command judges.
