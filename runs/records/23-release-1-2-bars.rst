23 release 1.2 under the release bars
=====================================

``make signoff SIGNOFF_FLAGS=--release TOOL_THREADS=8`` from a clean checkout
of the release commit ``be398e9``, whose design, scripts and constraints are
those of ``1fcb542`` (run 22) and which adds run 22's figures to
``runs/signoff.csv``, its record, the review rows, the pending row of the
crosstalk estimate and documents. Every stage was rebuilt, in 44 minutes, and
the final DEF equals run 22's byte for byte. The run ended in SIGNOFF PASS
under the release bars, with the record of run 22's figures, and the
project's own checks passed::

   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed, 1418 s
   PASS  ir           2 of 2 items passed, 1737 s
   PASS  routing      6 of 6 items passed, 1951 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 42 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS helena_vce: 31 passed; not applicable: frozen, rebuilt, levels
   clock_skew: PASS, 0 faults
   reset_arrivals: PASS, 0 faults
   spare_cells: pass
   scan_shift: 6085 scan flops, 6085 on the chains, 70 spare flops with a tied clock apart
   scan_shift: pass: 8 chains, each pattern intact
   reset_x_check: pass (build/flow/finish/helena_vce.v): no control output unknown after the resets
   signoff: command exit 0, own checks passed

Under the release bars the DRC ran the kit's main deck, 590 rules, without
its extra rules, which ran on the same layout in run 22 (862 rules, no
marker). Density was not checked, and the sign-off's routing check held the
nets of the wider rule to the LEF's spacing, not to the rule's. The release
bars refused no open row: ``density`` and ``crosstalk_reset_root`` name no
item of a check that the sign-off judges. The figures are run 22's, and the
before-and-after table against release 1.1 is in record 22.
