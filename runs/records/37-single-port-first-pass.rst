37 helena_vce_sp: first full pass
=================================

``make signoff LEVELS=helena_vce_sp SIGNOFF_FLAGS=--record`` at the default
thread count (``TOOL_THREADS`` 4, ``LAYOUT_THREADS`` 6) from a clean checkout
of ``3ee2d3b``, beside run 36 on the same machine, 68 minutes. The run built
the derivative from synthesis to GDS (scan chains, the three clock trees, the
reset trees, 510 spare cells, decaps, the revision ties, routing, repairs),
built its views, ran ``signoff run signoff/helena_vce_sp.toml`` in both
modes, the proof of the final netlist and the register check beside it, and
then the own checks and their self-tests. The sign-off ended in SIGNOFF FAIL
on one goal, and two own checks failed::

   PASS  equiv        6 of 6 items passed, 56 s
   PASS  bench        17 of 17 items passed, 563 s
   PASS  lvs          12 of 12 items passed, 1177 s
   PASS  slack        39 of 39 items passed, 1991 s
   PASS  drc          3 of 3 items passed, 2381 s
   PASS  ir           2 of 2 items passed, 2408 s
   PASS  mutants      2 of 2 items passed, 2681 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 29.92 (at most 28)
   SIGNOFF FAIL helena_vce_sp (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, record
   reset_arrivals: FAIL, 2 faults
   FAIL slow u_core_reset: chain of 8 buffers to u_buf_write.buf_write_addr[0]$_DFFE_PP0P_/RESET_B, over the plan's 5 levels and 0 delay cells plus 2
   glitch: fail: the driver _35735_ of _14011_ is a sg13g2_mux2_1, which the simulation cannot hold
   clock_skew: PASS, 0 faults
   spare_cells: pass
   scan_shift: pass: 8 chains, each pattern intact
   reset_x_check: pass (build/sp/flow/finish/helena_vce_sp.v): no control output unknown after the resets
   register_check: pass: every register keeps its cell kind, its clear and set, and the output that it drives
   barred_cells: pass: no setting and none of 2 files holds sg13g2_sdfbbp_1
   check_floorplan: pass
   equivalence: exit 0

Failures by class
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Class
     - Failure
     - Cause and fix
   * - power (sign-off goal)
     - 29.92 mW at the bench workload against 28.0 mW; the four buffer
       macros took 4.50 mW, the eight two-port macros of ``helena_vce``
       1.82 mW
     - the writer set the bit mask from each cycle's write and loaded the
       write data every cycle, and the mask and data pins of all four macros
       draw power at every edge. The mask now rests at both halves and the
       data register loads only the odd word written (review row SP9): the
       sign-off's power check on the same flow gave 27.37 mW (commit
       ``797c549``)
   * - reset arrivals (own check)
     - core reset chain of 8 cells against 5 levels, 0 delay cells and 2
     - the check took the delay cells ahead of the core root from
       ``helena_vce``'s settings, which have none; the derivative puts two
       there (a buffer and a delay cell). The check now takes them from the
       level's settings, which gives a limit of 9
   * - glitch simulation (own check)
     - stopped on the most coupled rx path reset net, whose driver is the
       test mode multiplexer after the synchronizer
     - the simulation holds that multiplexer with its select at 0; on this
       layout it then passes 42 cases with no flop flipped
   * - self-tests
     - none failed
     -

Everything else passed: the sign-off's other 29 checks (timing in both
modes at every corner, electrical, clocks, crossings, DRC with the extra
rules, LVS, antennas, grid and IR drop, equivalence, bench on RTL and both
netlists, coverage, the sign-off's mutant draw, the two fault cases), the
proof of the final netlist, and the clock skew, spare cell, scan shift,
four-state reset, register, barred cell and floorplan checks with their
self-tests.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Run 37
   * - setup slack, both modes, slow corner
     - >= 0
     - +1.193 ns
   * - hold slack, every corner
     - >= 0
     - +0.110 ns
   * - ``core_clk`` skew and insertion, slow corner, every sink
     - 0.6 ns, 3.0 ns
     - 0.273 ns, 1.762 ns
   * - ``rx_clk`` skew and insertion, slow corner
     - 0.5 ns, 2.7 ns
     - 0.028 ns, 0.774 ns
   * - ``reg_clk`` skew, slow corner
     - 0.8 ns
     - 0.006 ns
   * - port registers from the mean arrival, every corner
     - 0.25 ns
     - 0.069 ns
   * - macro clock lead over its 64 capture flops, slow and fast
     - 0 to 0.3 ns
     - 0.139 to 0.164 ns, 0.057 to 0.072 ns
   * - clock gates, enable setup and hold
     - >= 0
     - 2.057 ns (slow), 0.301 ns (fast), 549 gates
   * - core reset, largest arrival and spread, slow corner
     - one cycle
     - 3.984 ns, 0.503 ns
   * - worst recovery and removal slack, slow corner (reset arrival report)
     - >= 0
     - 4.641 ns, 3.143 ns (core)
   * - power at the bench workload
     - 28.0 mW
     - 29.92 mW (fail)
   * - cut-through, credit return
     - 20, 6 cycles
     - 18 (19 at a wrap with a late resolution), 4
   * - throughput receive, transmit, every length back to back
     - >= 99.5%
     - 100%, 99.99%, 99.99%
   * - stop acknowledge
     - <= 557 cycles
     - 545
   * - DRC, LVS, antennas
     - none
     - none
   * - die
     - none yet
     - 2330.24 x 1456.40 um (3,393,762 um2), 380 rows of 4,813 sites
   * - standard-cell area of the routed layout, decap and fill apart
     - 
     - 708,472 um2 (cell area by the sign-off 708,350 um2)
   * - synthesis
     - 
     - 28,544 cells, 529,694 um2, 6,279 flops, 549 clock gates
   * - spare cells
     - about 2%, 340 um
     - 510 in 31 clusters, 330.4 um
   * - decaps
     - 
     - 98,263, 4.54 nF
   * - router's crosstalk estimate
     - 
     - 1 net (``reset_core_4_2_net``) at 0.63 of the supply

Run 38 is the pass after the writer's mask change, and the layout picture
``doc/images/helena_vce_sp.png`` is of its layout.
