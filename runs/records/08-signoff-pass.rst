08 whole sign-off, pass
=======================

The whole sign-off on commit ``69df56c`` (the bench of ``8e43e49``), on the
layout that run 07 rebuilt from a clean checkout, with ``--record``. No flow
stage was redone, since no input of the flow changed between the two
commits. The run took 43 minutes on 8 threads, 38 of them in the DRC deck.

::

   PASS  bench        17 of 17 items passed, 77 s
   PASS  gatesim      24 of 24 items passed, 374 s
   PASS  mutants      2 of 2 items passed, 675 s
   PASS  ir           2 of 2 items passed, 666 s
   PASS  lvs          12 of 12 items passed, 770 s
   PASS  drc          3 of 3 items passed, 2590 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 47 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS helena_vce: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - mutants caught, all modules
     - 23 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 19 of 20
   * - lines and branches covered
     - 98.2%, 96.6%
     - 98.2%, 96.6%
   * - setup slack, hold slack (ns)
     - +1.089, +0.099
     - +1.089, +0.099
   * - power at the workload (mW)
     - 44.3
     - 43.6
   * - static IR drop (%)
     - below 3
     - 0.02 (0.23 mV)
   * - clock skew, latency (sign-off, ns)
     - 0.148, 1.500
     - 0.148, 1.500

The mutants that survive are a write pointer whose reset a link reset always
repeats before a frame is stored, and a link reset pulse whose reset value
equals its next value during the whole of the core reset; no output can show
either. The drop figure rests on feed points at an assumed 400 um pitch of
the chip's TopMetal2 straps; the flow's own estimate at placement, fed only at
the pin ends, read 3.32% on VDD. The density rules of the kit did not run.
The project's clock skew, scan shift and four-state reset checks passed on
the same layout in run 07.
