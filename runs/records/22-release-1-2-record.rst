22 release 1.2 sign-off with the record
=======================================

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` from a clean checkout
of commit ``1fcb542``, the final design of release 1.2: the ``REVISION``
register, the bench cases of record 19, the wider routing rule and the reset
tree changes of record 20, the spare cells, revision tie partners and
decoupling fill, and the metal-only change stage of record 21. Every stage
was rebuilt, in 56 minutes, and the run ended in SIGNOFF PASS, with the
project's clock skew, reset arrival, spare cell, crosstalk, power breakdown,
scan shift, four-state reset and buffer SRAM model checks run on the same
layout::

   PASS  bench        17 of 17 items passed, 73 s
   PASS  slack        39 of 39 items passed, 130 s
   PASS  clocks       22 of 22 items passed, 271 s
   PASS  power        5 of 5 items passed, 426 s
   PASS  equiv        6 of 6 items passed, 616 s
   PASS  lvs          12 of 12 items passed, 922 s
   PASS  ir           2 of 2 items passed, 1818 s
   PASS  mutants      2 of 2 items passed, 2044 s
   PASS  drc          3 of 3 items passed, 2714 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS helena_vce: 30 passed; not applicable: frozen, rebuilt, levels, record
   clock_skew: PASS, 0 faults
   reset_arrivals: PASS, 0 faults
   spare_cells: largest distance from the standard-cell area to a cluster 329.2 um at (974.0, 1243.6), bound 340 um
   spare_cells: pass
   crosstalk: router, Switching neighbours could flip 1 net(s) ahead of set or reset pins: reset_core_root_net may move by 0.73 of the supply. [...]
   reset_x_check: pass (build/flow/finish/helena_vce.v): no control output unknown after the resets
   signoff: command exit 0, own checks passed

The final DEF equals, byte for byte, that of the working tree's build of the
same commit, whose sign-off groups were run alone before the whole run. The
DRC ran the kit's main deck and its extra rules (862 rules, no marker);
density was not checked (``signoff/pending``). The sign-off's mutant draw
caught 30 of 30 over all modules and 19 of 20 in control logic; the survivor
is mutant 107, the link monitor's ``link_reset`` without its reset, for the
reason in record 19. Coverage is 99.05% of lines and 97.92% of branches.

The router's crosstalk estimate still names the core reset's root net, which
stays open (record 20). Global routing left 41 gcell edges over the adjusted
capacity, all with free tracks, against 10 in release 1.1: the spare clusters
and the wider rule take tracks where the spine is full. The flow's drop
estimate at placement, without the chip's straps, reads 2.03% on ``VDD`` and
3.31% on ``VSS``.

Release 1.2 against release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1, run 16
     - Release 1.2, run 22
   * - setup, hold (sign-off, every mode and corner)
     - +1.047 ns, +0.129 ns
     - +1.054 ns, +0.107 ns
   * - clock-gating setup (slow), hold (fast)
     - 1.561 ns, 0.292 ns, 516 gates
     - 2.152 ns, 0.292 ns, 523 gates
   * - recovery (slow, fast)
     - 6.278, 7.922 ns
     - 6.132, 7.814 ns
   * - removal (slow, fast)
     - 0.849, 0.307 ns
     - 1.793, 0.730 ns
   * - least reset delay at fast, core, rx path, rx, reg
     - 0.704, 0.469, 0.228, 0.377 ns (run 20's rebuild of the 1.1 flow)
     - 0.790, 0.696, 0.683, 0.895 ns
   * - largest reset tree node load (slow)
     - 0.49 pF (placement estimate)
     - 0.294 pF
   * - core reset, largest arrival and spread (slow)
     - 2.452, 0.214 ns
     - 2.571, 0.431 ns
   * - ``core_clk`` skew and insertion (slow)
     - 0.320, 1.806 ns
     - 0.291, 1.818 ns
   * - ``rx_clk`` skew and insertion, ``reg_clk`` skew
     - 0.015, 0.881 ns; 0.047 ns
     - 0.021, 0.827 ns; 0.043 ns
   * - port registers from the mean arrival
     - 0.075 ns
     - 0.121 ns
   * - power at the workload
     - 26.53 mW
     - 26.36 mW
   * - static drop, ``VDD`` and ``VSS``
     - 0.027%, 0.017%
     - 0.047%, 0.020%
   * - placement drop estimate without the chip's straps
     - 2.67%, 3.04% (run 17)
     - 2.03%, 3.31%
   * - standard-cell area (logic, clock, tie and spare cells)
     - 681,088 um2
     - 696,628 um2 (spares 9,965, spare ties 9,116)
   * - logic cells without buffers and ties, synthesized
     - 25,509 (27,338 standard cells)
     - 25,533 (27,402 standard cells)
   * - spare cells, clusters, largest distance to a cluster
     - none
     - 508, 44, 329.2 um
   * - decaps
     - none (about 172,000 fill cells)
     - 173,147, 8.14 nF, 0.134 mW of leakage; 15,793 fill cells
   * - global route, edges over the adjusted capacity
     - 10
     - 41, all with free tracks
   * - nets that the router's crosstalk estimate names
     - 1, ``reset_core_root_net``
     - 1, ``reset_core_root_net`` at 0.73 of the supply
   * - mutants, sign-off's draw; third draw
     - 30 and 19; 25 and 20
     - 30 and 19; 26 and 20
