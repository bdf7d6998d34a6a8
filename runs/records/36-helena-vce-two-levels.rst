36 helena_vce at the head with two levels
=========================================

``make signoff LEVELS=helena_vce`` at the default thread count
(``TOOL_THREADS`` 4, ``LAYOUT_THREADS`` 6) from a clean checkout of
``3ee2d3b``, beside run 37, 91 minutes. The commit holds the split top
(``rtl/vce_top.svh``), the single-port organization behind its parameter, the
level selection, the shared procedures and the bench for both levels. The
final DEF equals release 1.4's byte for byte, and ``make signoff`` checked it::

   release-def: build/flow/finish/helena_vce.def sha256 561fb463ec349a05da812f01ea3bd0aaeec7701a5bef38b06f5adc7634102590
   release-def: pass: the final DEF equals the released one

Every sign-off figure equals run 32's but for the bench's new figures. The
sign-off ended in SIGNOFF FAIL on its record check alone, since runs/signoff.csv
did not yet hold the three figures that the bench now prints::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 34 s
   FAIL  record       20 of 21 items passed, 0 s
           fail listed: 3 figures are not in runs/signoff.csv (--record writes them): bench_every_length_throughput_pct, bench_wrap_credit_return_cycles, bench_wrap_cut_through_cycles
   SIGNOFF FAIL helena_vce (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
   figures: ... setup_slack_ns=1.0483 hold_slack_ns=0.11837 power_mw=26.841 cell_area_um2=7.0163e+05 ...

The own checks, the proofs, the fold-in and the metal-only stage's
self-test and trial change passed, with run 32's figures (clock skew, reset
arrivals, spare cells, glitch simulation in 40 cases, scan shift, four-state
reset, register, barred cell and floorplan checks, base layers).

Fix: ``signoff run signoff/helena_vce.toml --only bench --record`` wrote the
three figures (wrap cut-through 19 cycles, wrap credit return 2 cycles,
every-length throughput 99.99%) and left the others as run 32 recorded them
(commit ``2ee118f``). Run 39 is the whole run after it.
