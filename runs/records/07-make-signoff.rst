07 make signoff from a clean checkout
=====================================

``make signoff`` on a clean worktree of commit ``251b664``, which rebuilt every
stage from synthesis to GDS and ran the sign-off command whole, then the
project's clock skew, scan shift and four-state reset checks. The bench was
named in the design description for the first time.

Every check passed but two::

   FAIL  mutants      1 of 2 items passed, 2367 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for helena_vce: run once with --record, and commit it
   SIGNOFF FAIL helena_vce (not signed off): 28 passed; failed: mutants, record

``lock`` was not applicable in that worktree, which had no locked limits
beside it. ``gatesim`` passed all 22 runs on the synthesized and the final
netlist, ``ir`` passed with the feed points of ``signoff/helena_vce.power.toml``,
and ``drc`` passed with no marker in 38 minutes (density not checked). The
project's checks passed.

The surviving mutants were answered by the bench of commit ``8e43e49`` (a
slow-drain table run and sharper register, loss-of-sync and transmit checks),
which catches 29 of 30 over all modules and 19 of 20 in control logic. Run 08
repeats the whole sign-off with that bench.
