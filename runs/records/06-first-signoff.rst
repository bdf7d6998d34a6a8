06 first whole sign-off
=======================

``make signoff`` on the layout of run 05 (commit ``21c775b`` with the stages
of runs 03 to 05 in the working tree). It rebuilt nothing, ran the sign-off
command on all its checks in 42 minutes on 4 threads, and then the project's
clock skew, scan shift and four-state reset checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, crossings, equiv, rtl
     - pass
   * - placement, antenna, grid, macros, routing
     - pass, no router marker
   * - parasitics, corners, electrical, slack, clocks
     - pass: setup +1.089 ns, hold +0.099 ns, clock skew 0.148 ns, clock slew at
       most 53 ps
   * - sdc, constrained, exceptions
     - pass
   * - drc (main and extra rules), lvs
     - pass, no marker (drc 41 minutes, lvs 18)
   * - design, bench, coverage, mutants, gatesim, power, ir, goals
     - fail: no testbench is named in the design description, so nothing ran
   * - faults
     - ``capture_clock_late`` caught; ``north_macro_mirrored`` failed on the
       clean copy, which lacked the placed DEF (the build is over 3 GB, so only
       files named under ``needs`` are copied)
   * - record
     - fail: ``runs/signoff.csv`` has no row yet
   * - ``scripts/clock_skew``
     - pass (figures as in run 05)
   * - scan shift, four-state reset check on the final netlist
     - pass: 6,084 flops on 8 chains; no control output unknown after the resets

Recovery and removal were met at every corner. The least recovery slack was
3.916 ns (slow corner, core reset into ``u_scheduler.out_word``), so each
synchronized reset reaches every flop well within the cycle, and the least
removal slack was 0.302 ns (fast corner, rx reset into
``u_rx_frontend.activity``).

The ``north_macro_mirrored`` fault now names its inputs under ``needs``. The
drop analysis was not run, so the supply feed points of the configuration are
not yet checked.
