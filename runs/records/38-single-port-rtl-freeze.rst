38 helena_vce_sp: the frozen RTL
================================

``make signoff LEVELS=helena_vce_sp SIGNOFF_FLAGS=--record`` at the default
thread count (``TOOL_THREADS`` 4, ``LAYOUT_THREADS`` 6) from a clean checkout
of ``fee9785``, beside run 39 on the same machine. The commit holds the frozen
RTL (the writer's mask and data register changed after run 37), the synthesis
edit that turns an output port's inverter pair into a buffer, and the fixes of
the reset arrival check and the glitch simulation that run 37 called for. The
sign-off ended in SIGNOFF PASS and wrote the derivative's figures to
``runs/signoff.csv``::

   PASS  power        5 of 5 items passed, 1931 s
   PASS  coverage     3 of 3 items passed, 2135 s
   PASS  mutants      2 of 2 items passed, 2565 s
           note: survivor 5 (all): rtl/vce_buf_write.sv:128: u_buf_write.write_pointer is never reset
           note: survivor 107 (control): rtl/vce_link_monitor.sv:166: u_link_monitor.link_reset is never reset
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 31 s
   SIGNOFF PASS helena_vce_sp: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: ... power_mw=27.371 setup_slack_ns=1.1792 hold_slack_ns=0.10979 die_area_um2=3.3938e+06 cell_area_um2=7.1216e+05 ...
   clock_skew: PASS, 0 faults
   reset_arrivals: PASS, 0 faults
   spare_cells: pass
   scan_shift: pass: 8 chains, each pattern intact
   reset_x_check: pass (build/sp/flow/finish/helena_vce_sp.v): no control output unknown after the resets
   register_check: pass: every register keeps its cell kind, its clear and set, and the output that it drives
   barred_cells: pass: no setting and none of 2 files holds sg13g2_sdfbbp_1
   check_floorplan: pass
   glitch: fail: reset_core_4_2_net fast high: ngspice failed on build/sp/checks/glitch/layout/decks/reset_core_4_2_net_fast_1/0.sp (exit 0): doAnalyses: TRAN:  Timestep too small; time = 2.4e-08, ...

Glitch simulation
-----------------

The deck of the router-named ``reset_core_4_2_net`` (0.70 of the supply) at
the fast corner stopped at the end of its 24 ns window, where ngspice's step
control gave up. The same deck ran to the end with the largest step at
0.01 ns in place of 0.02 ns. The simulation now runs such a deck once more at
half the step and keeps both logs (commit ``fe912d2``). Run by hand on run
38's prepared layout with that script, it passed::

   glitch: reset_core_4_2_net fast high: ngspice stopped on a time step at 0.02 ns, run again at 0.01 ns
   glitch: pass: every flop keeps its state in 44 cases

After the run, ``make glitch glitch-selftest LEVEL=helena_vce_sp`` on run 38's
build, with its checkout moved to ``4699cf0`` (scripts and documents only
since ``fee9785``, so no stage of the layout was redone), passed in 8 minutes::

   glitch: pass: every flop keeps its state in 44 cases
   glitch: self-test pass: each bad input flipped a flop in every case, and the check failed without models and on empty ones

The script was copied into run 38's checkout for the hand run while the
run's own checks went on, and taken out again a minute later; the glitch
self-test's first bad input (``reset_core_root_net``) started in that
minute and ran with it. The rest of run 38's checks ran with the committed
scripts of ``fee9785``.

Changes since run 37
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 37
     - Run 38
   * - power at the bench workload (goal 28.0 mW)
     - 29.92 mW
     - 27.37 mW
   * - setup, hold slack
     - +1.193, +0.110 ns
     - +1.179, +0.110 ns
   * - ``core_clk`` skew and insertion, slow
     - 0.273, 1.762 ns
     - 0.408, 1.825 ns
   * - ``rx_clk``, ``reg_clk`` skew, slow
     - 0.028, 0.006 ns
     - 0.034, 0.024 ns
   * - port registers from the mean arrival
     - 0.069 ns
     - 0.077 ns
   * - macro clock lead over capture flops, slow
     - 0.139 to 0.164 ns
     - 0.140 to 0.166 ns
   * - core reset largest arrival and spread, slow
     - 3.984, 0.503 ns
     - 3.809, 0.836 ns
   * - recovery and removal, worst, slow (core)
     - 4.641, 3.143 ns
     - 4.877, 2.654 ns
   * - clock gates
     - 549
     - 556
   * - synthesis
     - 28,544 cells, 529,694 um2
     - 28,545 cells, 530,487 um2
   * - standard-cell area of the routed layout, decap and fill apart
     - 708,472 um2
     - 712,372 um2
   * - IR drop ``VDD``, ``VSS``
     - 
     - 0.024%, 0.019%
   * - coverage, lines and branches
     - 
     - 98.9%, 97.6%
   * - sign-off's mutant draw, all and control
     - 30, 19
     - 29, 19 (survivor 5, review row RV36)
   * - global route edges over the adjusted capacity, route stage
     - 
     - 14
   * - router's crosstalk estimate
     - 1 net at 0.63
     - 3 nets, up to 0.70

The ``core_clk`` skew rose from 0.273 to 0.408 ns on the new placement, still
within 0.6 ns; its cause was not traced. The earliest sink is a buffer macro's
clock pin (the macros lead their capture flops by design), and the latest a
register of the writer's receive frame events (``u_buf_write.ev_rx_frame[3]``, 1.738 ns) against the macro pin at 1.330 ns.
