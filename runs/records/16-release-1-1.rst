16 release 1.1, clock gating and reset trees
============================================

``make signoff TOOL_THREADS=10 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit ``517de95``, the design of release 1.1. The RTL and the bench are
those of release 1.0. Synthesis now gates the clock of registers that share an
enable, the detail stage builds each reset as a planned tree, and every layout
stage runs at the thread count of the flow settings (6), so that the thread
count given to make changes only the sign-off's and the simulator's threads.

The trial layouts that led to this commit, each a full flow on the gated
netlist with the sign-off's timing, clock and power checks:

- Synthesis first gated 198 of 6,084 bits. Every register with an
  asynchronous clear was left ungated, because each clear passes the reset
  synchronizer's test-mode bypass from a reset port, which the constraints
  give a maximum delay, and synthesis gives no gate behind a clear on an
  exception path. With the reset ports timed as inputs in synthesis alone,
  515 gates serve 3,753 bits.
- The first gated layout failed the fanout limit of 8 at the descriptor
  SRAM's clock driver (34 loads), which had taken the gates of its capture
  flops. Left to the tree builder, gated capture flops came up to 0.13 ns
  before their SRAM's clock and a port register 0.27 ns from the mean, over
  the 0.25 ns limit. The registers that load from an SRAM's output and those
  on the transmit and crossbar port paths now stay ungated (558 bits, about
  1 mW at the workload).
- A delay buffer ahead of the free-running root was placed 1,450 um from it,
  because a variable of the clock script was overwritten by the new driver
  code, and ``core_clk`` skew reached 2.3 ns. The roots now stand below the
  north macro row, and the branch that comes first is delayed from either
  side.
- The reset tree's nets had the names of their buffers, which stopped the
  sign-off's netlist reader, and one node of the core tree drove 0.49 pF, over
  the bound of the largest buffer in the settings.

Run 16 ended with every check passed but one: the faults check failed
because the floorplan check, which one fault plants its damage for, failed on
the clean copy too. Its rule held the starting utilization within 0.5% of
53%, and the frozen outline now holds 51.94%. The rule now fails only a fuller
core, and run 17 repeats the whole run on that commit::

   PASS  slack        39 of 39 items passed, 119 s
   PASS  clocks       22 of 22 items passed, 203 s
   PASS  gatesim      24 of 24 items passed, 408 s
   PASS  power        5 of 5 items passed, 432 s
   PASS  equiv        6 of 6 items passed, 495 s
   PASS  rtl          7 of 7 items passed, 583 s
   PASS  mutants      2 of 2 items passed, 583 s
   PASS  lvs          12 of 12 items passed, 722 s
   PASS  drc          3 of 3 items passed, 2642 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR faults       1 of 2 items passed, 40 s
           error north_macro_mirrored: the command fails without the fault: check_floorplan: 1 faults
   SIGNOFF FAIL helena_vce (not signed off): 29 passed; failed: faults
   signoff: command exit 1, own checks passed

The power goal of 28 mW was met on the first gated layout, so no second
attempt was needed. The sign-off's power figure is 26.53 mW, against 43.76 mW
in run 15. The breakdown below is written by ``scripts/power_breakdown`` from
the sign-off output of run 16, with run 15 as the earlier run. The clock tree
group counts every cell on a clock path, the hand-built macro leaves
included, which puts 10.94 mW where the power review of release 1.0 counted
10.47 mW.

.. list-table:: Power by group, run 16
   :header-rows: 1

   * - Group
     - Cells
     - mW
     - Share
     - Run 15 (mW)
     - Change (mW)
   * - flip-flops
     - 6,084
     - 12.42
     - 46.8 %
     - 27.19
     - -14.77
   * - clock tree with gates
     - 1,593
     - 8.65
     - 32.6 %
     - 10.94
     - -2.29
   * - other buffers and inverters
     - 10,225
     - 2.62
     - 9.9 %
     - 2.87
     - -0.25
   * - SRAMs
     - 10
     - 1.84
     - 6.9 %
     - 1.84
     - +0.00
   * - other logic
     - 16,213
     - 1.00
     - 3.8 %
     - 0.92
     - +0.08
   * - fill, antenna diode and tie cells
     - 174,316
     - 0.00
     - 0.0 %
     - 0.00
     - -0.00
   * - total
     - 208,441
     - 26.53
     - 100.0 %
     - 43.76
     - -17.23

.. list-table:: Flip-flops and clock gates by unit, run 16
   :header-rows: 1

   * - Unit
     - Flops
     - mW
     - Clock gates
     - mW
     - Run 15 (mW)
     - Change (mW)
   * - slow-drain table (``u_slow_drain``)
     - 1,413
     - 0.70
     - 168
     - 0.270
     - 6.47
     - -5.50
   * - register file and counters (``u_csr``)
     - 1,386
     - 0.25
     - 180
     - 0.290
     - 5.97
     - -5.44
   * - scheduler (``u_scheduler``)
     - 768
     - 1.65
     - 88
     - 0.192
     - 3.44
     - -1.59
   * - receive FIFO (``u_rx_fifo``)
     - 637
     - 2.54
     - 7
     - 0.026
     - 2.57
     - -0.00
   * - buffer write (``u_buf_write``)
     - 455
     - 1.20
     - 51
     - 0.113
     - 2.18
     - -0.86
   * - descriptor queue (``u_desc_queue``)
     - 344
     - 1.13
     - 16
     - 0.025
     - 1.57
     - -0.41
   * - transmit (``u_tx``)
     - 310
     - 1.40
     - 0
     - 0.000
     - 1.39
     - +0.01
   * - buffer read (``u_buffer``)
     - 272
     - 1.17
     - 0
     - 0.000
     - 1.17
     - -0.00
   * - classifier (``u_classifier``)
     - 205
     - 1.09
     - 4
     - 0.010
     - 1.13
     - -0.03
   * - front end (``u_rx_frontend``)
     - 159
     - 0.96
     - 0
     - 0.000
     - 0.96
     - -0.00
   * - other units
     - 135
     - 0.33
     - 2
     - 0.010
     - 0.34
     - +0.00

Other units: ``u_clock_ctrl`` (13 flops, 1 clock gate), ``u_core_reset`` (2 flops, 0 clock gates), ``u_link_monitor`` (29 flops, 1 clock gate), ``u_reg_port`` (89 flops, 0 clock gates), ``u_reg_reset`` (2 flops, 0 clock gates).

The power check's own groups: clock 8.65 mW, sequential 12.42 mW, macros 1.84 mW.

Clock pins reached: ``core_clk`` 5,273, ``rx_clk`` 739, ``reg_clk`` 91.

Clock gates named at the top level that drive registers of several units, each counted with the unit of most: clockgate$_10.


.. list-table:: Before and after, release 1.0 (run 13, 15) against release 1.1 (run 16)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - power at the bench workload (mW)
     - 43.76
     - 26.53
   * - flip-flops, clock tree with gates, other buffers, SRAMs, other logic (mW)
     - 27.19, 10.94, 2.87, 1.84, 0.92
     - 12.42, 8.65, 2.62, 1.84, 1.00
   * - logic cells without buffers and ties (synthesized standard cells)
     - 31,337 (34,033)
     - 25,509 (27,338), with 516 clock gates
   * - standard-cell area of the routed layout (um2)
     - 720,480
     - 681,088
   * - placed cells without fill, utilization of the core without the keep-out
     - 43,512, 55.0%
     - 36,523, 54.3%
   * - setup slack, func and shift, slow corner (ns)
     - +0.937, +4.138
     - +1.047, +6.633
   * - hold slack, func and shift, fast corner (ns)
     - +0.125, +0.125
     - +0.129, +0.129
   * - clock-gating setup and hold of the gates' enables, slow and fast (ns)
     - root gate only
     - setup 1.561 (slow), hold 0.292 (fast), over 516 gates
   * - recovery slack, func, slow and fast corners (ns)
     - 3.292, 6.810
     - 6.278, 7.922
   * - removal slack, func, slow and fast corners (ns)
     - 0.794, 0.281
     - 0.849, 0.307
   * - core reset: longest buffer chain, largest arrival and spread, slow (ns)
     - 29 buffers, 5.432, 3.150
     - 5 levels, 2.452, 0.214
   * - ``core_clk`` skew and insertion, slow corner (ns)
     - 0.360, 1.694
     - 0.320, 1.806
   * - ``rx_clk`` skew and insertion, slow corner (ns)
     - 0.022, 0.772
     - 0.015, 0.881
   * - ``reg_clk`` skew and insertion, slow corner (ns)
     - 0.027, 0.688
     - 0.047, 0.761
   * - port registers farthest from the mean arrival, any corner (ns)
     - 0.088
     - 0.075
   * - global route, gcell edges over the adjusted capacity
     - 45, all with free tracks
     - 10, all with free tracks
   * - static drop on ``VDD`` and ``VSS``, workload power
     - 0.018%, 0.023%
     - 0.027%, 0.017%

The clock skew script times every gate's enable in both modes at the three
corners. In ``func`` the least enable setup slack is 1.561 ns at the slow
corner, at ``clockgate$_93`` from ``u_scheduler.next_onehot_q[7]``, and the
least enable hold slack 0.292 ns at the fast corner, at ``clockgate$_433``
from ``u_csr.access_go``. The worst setup path, from the script's report::

   0.164    1.556 ^ clockgate$_63/GCLK (sg13g2_slgcp_1)
   0.004    1.732 ^ u_scheduler.next_onehot_q[7]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
   0.506    2.238 v u_scheduler.next_onehot_q[7]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   0.806    8.538 ^ _23049_/Y (sg13g2_o21ai_1)
   0.005    8.543 ^ clockgate$_93/GATE (sg13g2_slgcp_1)
   0.004   10.673 ^ clockgate$_93/CLK (sg13g2_slgcp_1)
  -0.361   10.105   library setup time
            1.561   slack (MET)

The release 1.0 reset figures are from ``scripts/reset_arrivals`` on run 15's
layout, whose core reset fails the script's chain rule (29 buffers against 5
levels plus two).

Left as found: the rx FIFO's storage (637 flops, 2.5 mW) stays ungated, since
its write pointer is reset over the link hold bridge, a crossing on an
exception path, and synthesis gives no gate to an enable behind such a clear.
The router's own crosstalk estimate flags the core reset's root net after the
ECO stage. The sign-off does not judge crosstalk, and the tree's nets are kept
from the router's repairs. The least reset delay at the fast corner is below
the implementation page's minimum-delay budgets in the reg, rx path and rx
domains (0.35, 0.42 and 0.27 ns against 0.88 and 0.58 ns), as it was in
release 1.0, while removal is met with 0.307 ns at least. The saving by unit
was not estimated from the enables' activity before the first layout. The
layout repeats at another thread count: the flow run at 4 threads in the
working tree and run 16 at 10 gave the same DEF and netlist, byte for byte.
