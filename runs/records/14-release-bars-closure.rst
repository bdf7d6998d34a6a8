14 release bars on the closure commit
=====================================

``make signoff TOOL_THREADS=6 SIGNOFF_FLAGS=--release`` from a clean checkout
of commit ``da262f5``, side by side with run 13 on the same commit. The final
DEF is byte for byte that of run 13, so every figure equals run 13's. The
release bars refused one item::

   PASS  faults       2 of 2 items passed, 44 s
   FAIL  record       20 of 21 items passed, 0 s
         fail bench_credit_return_cycles: 2, recorded as -1 (within 0.02)
   SIGNOFF FAIL helena_vce (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The figures committed on ``da262f5`` were still run 08's, in which the bench
measured credit return at the crossbar (-1 cycle). Run 13 recorded the new
figures, and the release was run again on the commit that holds them
(run 15). No pending row was refused: the ``density`` row names no check of
the sign-off command, and the third mutant draw is not the draw of a whole
run.
