31 release 1.3 under the release bars, beside another sign-off
=============================================================

``make signoff SIGNOFF_FLAGS=--release`` at the default thread count
(``TOOL_THREADS`` 4, ``LAYOUT_THREADS`` 6) from a clean checkout of the
release commit ``6214f78``, started within a second of run 30, a whole ``make
signoff SIGNOFF_FLAGS=--record`` of ``4eeea75`` on the same machine, so that
each ran beside a whole sign-off for its full length (the machine's 15 cores
and up to 27 GB of its 47 GB in use). It rebuilt the layout of run 29 byte for
byte (final DEF sha256 ``d113e92e``) and ended in SIGNOFF PASS under the
release bars with 31 checks, the record of run 29's figures included, and the
project's own checks and every self-test passed, in 74 minutes::

   PASS  equiv        6 of 6 items passed, 75 s
   PASS  drc          3 of 3 items passed, 2315 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 2618 s
   PASS  mutants      2 of 2 items passed, 2798 s
           note: survivor 107 (control): rtl/vce_link_monitor.sv:166: u_link_monitor.link_reset is never reset
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS helena_vce: 31 passed; not applicable: frozen, rebuilt, levels
   clock_skew: PASS, 0 faults
   reset_arrivals: PASS, 0 faults
   spare_cells: pass
   glitch: pass: every flop keeps its state in 40 cases
   scan_shift: pass: 8 chains, each pattern intact
   views: each faulty set of views failed its checks
   glitch: self-test pass: each bad input flipped a flop in every case, and the check failed without models and on empty ones
   fold-in: passed
   base_layers: PASS every component and every layer below Metal1 as in the base
   signoff: command exit 0, own checks passed

The sign-off's ``equiv`` under load
-----------------------------------

In release 1.2 the check passed alone and failed once in a whole run beside
another sign-off (record 24), on the 20 output port registers whose phase the
scan stage turned. Release 1.3 turns none, and the check has no reference of
its own. Its time and its list of points not proved, on the same layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Load
     - Time
     - Points not proved
   * - ``signoff run --only equiv`` after run 29
     - alone
     - 21 s
     - none (``points.txt`` empty); every output, register next state, clock,
       reset and set and macro input proved
   * - run 29
     - its own proofs and metal-only stage beside it
     - 32 s
     - none
   * - run 30
     - run 31 beside it
     - 37 s
     - none
   * - run 31, ``--release``
     - run 30 beside it
     - 75 s
     - none

The scan outputs are compared by none of these, since the check holds
``scan_en`` at 0; the scan shift check flushes every chain instead.

The proofs beside the command
-----------------------------

The fold-in gave the same verdicts as in run 29, with longer times under the
load: the new RTL at 12 and 1 EQUIVALENT in 17 s, at 13 and 0 NOT-EQUIVALENT
at ``reg_rdata[0]`` in 197 s, and without the flag's clear term INCONCLUSIVE
after 773 s, with the bench on that RTL failing at bit 6. The proof of the
final netlist against the RTL ended with exit 0, and the trial revision's
netlist passed its proof while the base netlist failed it (exit 1).

Mutants: the sign-off's own draw caught 30 of 30 and 19 of 20 in this run;
run 29 left mutant 5 alive (row RV7 of the review table).
