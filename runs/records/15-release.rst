15 release
==========

``make signoff TOOL_THREADS=6 SIGNOFF_FLAGS=--release`` from a clean checkout
of commit ``8763911``, the release commit. It holds the design, scripts and
constraints of ``da262f5`` and the figures that run 13 recorded. The final DEF
is byte for byte that of run 13. The run ended in SIGNOFF PASS under the
release bars, and the project's own checks passed::

   PASS  slack        39 of 39 items passed, 280 s
   PASS  clocks       22 of 22 items passed, 370 s
   PASS  gatesim      24 of 24 items passed, 602 s
   PASS  drc          3 of 3 items passed, 648 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  mutants      2 of 2 items passed, 766 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS helena_vce: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: command exit 0, own checks passed

Under the release bars the sign-off's DRC runs the kit's main deck and leaves
out its extra rules for a block of this size. The extra rules ran on the same
layout in run 13 and found nothing. Density was checked in neither run (the
``density`` row of the pending list). The pending list holds two rows,
``density`` and ``mutants_third_draw``; neither names an item of a check that
this run judges, so the release bars refused nothing.

Figures equal run 13's: setup slack +0.937 ns, hold slack +0.125 ns, routed
standard-cell area 720,480 um2, 45 gcell edges over the adjusted capacity
(all with free tracks), no DRC marker.
