34 release 1.4 recorded beside its release run
==============================================

``make signoff SIGNOFF_FLAGS=--record`` at the default thread count from a
clean checkout of the release commit ``6413f95``, started within a second of
run 33 (``--release`` of the same commit) on the same machine. It rebuilt
run 32's layout byte for byte (final DEF sha256 ``561fb463``), wrote the
same figures to ``runs/signoff.csv`` as run 32 in its own checkout, and ended
in SIGNOFF PASS with 30 checks, the DRC with its extra rules, and the project's
own checks and every self-test passed::

   PASS  equiv        6 of 6 items passed, 27 s
   PASS  drc          3 of 3 items passed, 3019 s
   SIGNOFF PASS helena_vce: 30 passed; not applicable: frozen, rebuilt, levels, record
   scan: 125 output ports driven from a register's Q or Q_N through buffers only
   register_check: pass: every register keeps its cell kind, its clear and set, and the output that it drives
   clock_skew: PASS, 0 faults
   reset_arrivals: PASS, 0 faults
   spare_cells: pass
   glitch: pass: every flop keeps its state in 40 cases
   scan_shift: pass: 8 chains, each pattern intact
   reset_x_check: pass (build/flow/finish/helena_vce.v): no control output unknown after the resets
   views: each faulty set of views failed its checks
   glitch: self-test pass: each bad input flipped a flop in every case, and the check failed without models and on empty ones
   fold-in: passed
   base_layers: PASS every component and every layer below Metal1 as in the base
   signoff: command exit 0, own checks passed

It took 81 minutes; run 33 ended 11 minutes before it. The figures of its
report equal run 32's but the bench's simulation time.
