17 release 1.1 sign-off with the record
=======================================

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=7`` from a clean checkout
of commit ``9c228f5``, the final design of release 1.1. It differs from run
16's commit in the floorplan check, whose starting utilization rule now fails
only a core fuller than the target, and in documents. Every stage was
rebuilt, in 57 minutes, and the run ended in SIGNOFF PASS, with the project's
scan shift, four-state reset, clock skew, reset arrival, power breakdown and
buffer SRAM model checks passing on the same layout::

   PASS  slack        39 of 39 items passed, 169 s
   PASS  power        5 of 5 items passed, 513 s
   PASS  gatesim      24 of 24 items passed, 546 s
   PASS  equiv        6 of 6 items passed, 566 s
   PASS  rtl          7 of 7 items passed, 662 s
   PASS  drc          3 of 3 items passed, 2770 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 47 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS helena_vce: 30 passed; not applicable: frozen, rebuilt, levels, record
   clock_skew: PASS, 0 faults
   reset_arrivals: PASS, 0 faults
   scan_shift: pass: 8 chains, each pattern intact
   signoff: command exit 0, own checks passed

The final DEF equals run 16's byte for byte, and the figures that the run
wrote to ``runs/signoff.csv`` equal run 16's, which the release commit
carries. The DRC ran the kit's main deck and its extra rules. The figures and
the before-and-after table of release 1.1 are in record 16.
