05 port registers at their pins, ECO stage
==========================================

Run 04 left the PCS transmit register in the middle of the die (x from 813 to
1,598 um) and the crossbar output registers between x = 1,480 and 2,329 um,
because the placer drew them to the logic that feeds them. The plan puts them
beside their pins. The placement stage now fixes every register that drives
``pcs_tx_*``, ``xbar_out_*`` or ``xbar_in_ready`` (69 of them) in the row
nearest its pin before the first placement, so the long wire lies ahead of the
register.

The hold slack of run 04 (+0.028 ns at sign-off, +0.064 ns in the flow) was
thin. A stage on the routed database now repairs on extracted wires, with a
hold margin of 0.1 ns, and routes and extracts each round again. It added hold
buffers in two rounds in 11 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - setup slack at placement, ideal clocks (ns)
     - +0.409
     - +0.192
   * - setup slack after the tree (ns)
     - +1.055
     - +1.036
   * - global route overflow (gcell edges over the cut capacity)
     - 23
     - 44
   * - hold slack before and after the ECO stage (ns)
     - +0.064, no stage
     - +0.024, +0.139
   * - sign-off setup slack (ns)
     - +1.089
     - +1.089
   * - sign-off hold slack (ns)
     - +0.028
     - +0.099
   * - router markers
     - 0
     - 0
   * - standard-cell area (um2)
     - 713,123
     - 716,260

The same eight sign-off groups passed. ``scripts/clock_skew`` on the
sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Skew (ns)
     - Insertion (ns)
     - Farthest port register from the mean (ns)
   * - ``core_clk``
     - slow, typical, fast
     - 0.224, 0.140, 0.100
     - 1.623, 1.018, 0.674
     - -0.102, -0.089, -0.077
   * - ``rx_clk``
     - slow, typical, fast
     - 0.027, 0.022, 0.018
     - 0.632, 0.414, 0.295
     - +0.007, +0.004, +0.003
   * - ``reg_clk``
     - slow, typical, fast
     - 0.009, 0.008, 0.009
     - 0.600, 0.394, 0.279
     - -0.005, +0.004, +0.005

Each buffer macro's clock leads its capture flops by 0.064 to 0.176 ns over
the three corners. The farthest port register is the PCS transmit register at
the west edge, on the free-running branch. Both modes give the same figures.
