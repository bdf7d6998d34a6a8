33 release 1.4 under the release bars, beside another sign-off
==============================================================

``make signoff SIGNOFF_FLAGS=--release`` at the default thread count
(``TOOL_THREADS`` 4, ``LAYOUT_THREADS`` 6) from a clean checkout of the
release commit ``6413f95``, started within a second of run 34, a whole ``make
signoff SIGNOFF_FLAGS=--record`` of the same commit on the same machine, so
that it ran beside a whole sign-off for its full length (the machine's 15
cores, with 21 GB of its 47 GB in use at one reading). It took 70 minutes,
rebuilt the layout of run 32 byte for byte (final DEF sha256 ``561fb463``) and ended in SIGNOFF PASS under
the release bars with 31 checks, the record of run 32's figures included, and
the project's own checks and every self-test passed::

   PASS  equiv        6 of 6 items passed, 48 s
   PASS  lvs          12 of 12 items passed, 1023 s
   PASS  drc          3 of 3 items passed, 1369 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 2089 s
   PASS  mutants      2 of 2 items passed, 2287 s
           note: survivor 107 (control): rtl/vce_link_monitor.sv:166: u_link_monitor.link_reset is never reset
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS helena_vce: 31 passed; not applicable: frozen, rebuilt, levels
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

Every figure of the sign-off's report equals run 32's but the bench's
simulation time.

The sign-off's ``equiv`` loaded and alone
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Load
     - Time
     - Points not proved
   * - ``signoff run --only equiv`` on the same layout
     - alone, idle machine
     - 14 s
     - none (``points.txt`` empty); 125 outputs, 6,087 next states, 6,086
       clocks and resets, 2,926 macro inputs proved
   * - run 32
     - its own proofs and metal-only stage beside it
     - 25 s
     - none
   * - run 33, ``--release``
     - run 34 beside it, and its own proofs
     - 48 s
     - none
   * - run 34
     - run 33 beside it
     - 27 s
     - none

The release bars leave out the kit's extra DRC rules on a block of over
10,000 cells; runs 32 and 34 ran them with no marker.
