12 whole sign-off of the first closure candidate
================================================

``make signoff TOOL_THREADS=6 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit ``8d2fe45``: the RTL fixes of the receive front end, the slow-drain
table and the OLS row of the link monitor (review rows CR1, CR2 and CR7), the
port registers at their pins (CR5), and the bench of runs 09 to 11. The
first attempt, on ``89d4dd0``, stopped in the clock tree stage::

   cts: free-running branch 0.091 ns ahead of the gated leaves
   [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'core_free_root15069/A': core_free_root15069 is under dont_touch

The stage delays the free-running branch by a buffer ahead of its root when
that branch is more than 0.05 ns ahead of the gated leaves. No earlier layout
had needed it, so the insertion had never run, and the root's dont_touch
refused it. The stage now lifts the root's dont_touch for the insertion
(``8d2fe45``). One delay buffer brought the branch to 0.019 ns behind.

The second attempt ended in SIGNOFF PASS::

   PASS  drc          3 of 3 items passed, 2911 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 46 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS helena_vce: 30 passed; not applicable: frozen, rebuilt, levels, record
   signoff: command exit 0, own checks passed

Setup slack was +0.929 ns and hold slack +0.066 ns, at 44.0 mW and 0.023%
drop. Synthesis gave 31,423 logic cells without buffers and ties. The
project's clock skew, scan shift, four-state reset and buffer SRAM model
checks passed on the same layout.

The protocol model then found finding 7 (review row CR8), a port enabled
again within a link round trip. Its fix changed the RTL, so this run was
superseded by run 13 and its figures were not committed.
