30 release 1.3: the record of the final design
===============================================

``make signoff SIGNOFF_FLAGS=--record`` at the default thread count
(``TOOL_THREADS`` 4, ``LAYOUT_THREADS`` 6) from a clean checkout of
``4eeea75``, the final design of release 1.3, which differs from run 29's
``ef91b59`` in the power breakdown's self-test and documents. Run 31, a whole
``--release`` run of the release commit, ran beside it from start to end. The
run rebuilt run 29's layout byte for byte (final DEF sha256 ``d113e92e``),
wrote the same 19 figures to ``runs/signoff.csv``, and ended in SIGNOFF PASS
with 30 checks, the DRC with the kit's extra rules::

   PASS  equiv        6 of 6 items passed, 37 s
   PASS  lvs          12 of 12 items passed, 2734 s
   PASS  drc          3 of 3 items passed, 3513 s
   PASS  gatesim      24 of 24 items passed, 3518 s
   PASS  mutants      2 of 2 items passed, 3742 s
           note: survivor 107 (control): rtl/vce_link_monitor.sv:166: u_link_monitor.link_reset is never reset
   PASS  ir           2 of 2 items passed, 3902 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS helena_vce: 30 passed; not applicable: frozen, rebuilt, levels, record
   clock_skew: PASS, 0 faults
   reset_arrivals: PASS, 0 faults
   spare_cells: pass
   glitch: pass: every flop keeps its state in 40 cases
   scan_shift: pass: 8 chains, each pattern intact
   register_check: pass: every register keeps its cell kind, its clear and set, and the output that it drives
   views: each faulty set of views failed its checks
   glitch: self-test pass: each bad input flipped a flop in every case, and the check failed without models and on empty ones
   fold-in: passed
   base_layers: PASS every component and every layer below Metal1 as in the base
   signoff: command exit 0, own checks passed

The project's own checks and all their self-tests passed, with the power
breakdown's mended cut, and the make target ended with exit 0 in 93 minutes.
The mutant draw caught 30 of 30 and 19 of 20 in this run.

The self-tests of run 29's build
--------------------------------

After the power breakdown's self-test was mended, ``make -k checks-selftest
views-selftest glitch-selftest`` on run 29's build and sign-off output
passed every self-test in 18 minutes (exit 0), each on its own bad input:
the power breakdown's eight damaged copies, the spare cell report's seven
cases (cluster ``c3r2`` with every qualifying leaf full failed with "no
ungated core_clk leaf with 2 free loads within 150 um", and with every
qualifying node full with "no u_core_reset node with 2 free loads"), the
register check's turned copy, the scan stage's two turned copies, the reset
arrival report's six cases (``reset_core_1_c5r3`` downsized to ``buf_1``
failed its bound and its reserve), the base-layer check's resized and added
cells, the clock skew report's unmade change, the crosstalk report's copies,
the five faulty sets of views and the glitch simulation's bad inputs, which
flipped a flop in every case.

The figures of this run are those of run 29 (record 29) and of the README's
release 1.3 column.
