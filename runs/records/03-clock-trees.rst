03 clock trees
==============

The clock tree stage was worked out on the placed layout of the 24-entry
synthesis (34,048 cells), with placement estimates for the wires. Skew and
insertion below are at the slow corner, over every sink with the macro clock
pins, as ``scripts/clock_skew`` and the router's ``report_clock_latency``
count them.

The router's tree builder alone clocked the ten SRAMs apart from the
registers. The macro clock pins arrived at 0.64 ns and the registers at 1.41
to 1.69 ns, a skew of 1.14 ns against the limit of 0.6 ns::

   network latency u_desc_queue.u_sram.u_macro/A_CLK          0.64
   network latency u_buffer.capture_data[239]$_DFF_PP0_/CLK   1.78

Balancing without the sinks' insertion delays put the free-running sinks 1.3
ns ahead of the gated ones, because the root gate's branch was then no longer
balanced against them. A driver beside each buffer macro's clock pins, with
one leaf buffer for every eight capture flops, put the macros into the tree,
but the builder then buffered the drivers' own nets again, so that the macro
clock arrived 0.16 ns after its capture flops. Leaving the hand-built nets out
of the builder (``set_cts_config -skip_nets``) kept them as built: the macro
clock led its capture flops by 0.23 ns at the slow corner and 0.11 ns at the
fast one.

With the root gate on the port net as the first cell, the free-running sinks
hang on a root buffer of their own, which the builder gives a separate tree.
That tree came out level with the gated leaves (0.07 to 0.11 ns later), so the
delay buffers that the stage can add at the free-running root were not needed.
Stronger capture leaf buffers (``sg13g2_buf_8``) and ``-max_skew 0.15`` gave
the figures in the last column. A capture flop whose D passed a repair buffer
was missed at first and clocked from an ordinary leaf, 0.015 ns ahead of its
macro at the fast corner. Capture flops are now traced through buffers, in the
stage and in the script.

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew (ns)
     - Macro lead (ns)
     - Farthest port register from the mean (ns)
   * - builder alone
     - 1.14
     - 0.77 to 1.05
     - not measured
   * - local drivers, nets left to the builder
     - 0.51
     - -0.16
     - not measured
   * - local drivers kept, free-running branch on its own root
     - 0.55
     - 0.23 to 0.25
     - -0.21
   * - as above, ``sg13g2_buf_8`` leaves, ``-max_skew 0.15``
     - 0.30
     - 0.18 to 0.21
     - +0.18

Timing repair after the tree (setup at 0.05 ns of margin, hold at 0.1 ns)
ended at a setup slack of +0.997 ns and a hold slack of +0.101 ns with 102 hold
buffers, and 708,768 um2 of standard cells. The plan counts about 600 hold buffers at the macro inputs. Fewer are
needed because the macro clocks are level with the writer's registers and the
write bus wires are long. The first repair also rebuilt 276 cones of logic, so
the stage now repairs with ``-skip_pin_swap`` and changes only sizes and
buffers, which keeps the equivalence check structural.
