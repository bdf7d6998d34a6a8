Helena-VCE integration
======================

Helena-VCE is delivered as a hard block, one instance for each inter-switch
port of the chip. The PCS and SerDes of its link lie to the west of the block
and the crossbar to the east. Figures marked as an estimate are replaced by
the measured ones when the outline is fixed at RTL freeze and the block is
signed off.

Outline and pins
----------------

The block is a 1.6:1 rectangle, 2,992.7 x 1,870.4 um by the current estimate
(*Helena-VCE implementation*, section "Outline"). The LEF gives the final
size. A 300 x 300 um notch at the southwest corner is left to the chip for its
process monitor beside the SerDes. The block has no cell, wire or pin in the
notch and keeps a 20 um halo around it inside its own outline. The LEF states
the L-shaped outline on the technology's ``OVERLAP`` layer and has no
obstruction in the notch.

The 277 signal pins are on three edges, and none is on the south edge. The
order on each edge is given in *Helena-VCE implementation*, section "Pins".

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Edge
     - Layer
     - Pins
   * - west
     - Metal3
     - PCS receive and transmit, ``rx_clk``, above the notch, between the
       southwest macro and the north row of macros
   * - east
     - Metal3
     - both crossbar directions
   * - north
     - Metal4
     - resets, ``core_clk`` at the centre, port control, register port and
       test, in the gaps between the north macros

Supply
------

``VDD`` and ``VSS`` are the block's only supply pins. They are vertical
TopMetal1 straps 4.0 um wide, 150 um apart for each net with ``VDD`` and
``VSS`` 75 um apart, over the full height of the core. Straps above the notch
start at its halo. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are connected to
``VDD`` inside the block. The block uses Metal1 to Metal5 and TopMetal1, and
TopMetal2 over it belongs to the chip.

The chip feeds the pins from horizontal TopMetal2 straps of each net that
cross the block at a pitch of at most 400 um, with TopVia2 cuts at each
crossing. At that pitch the drop along a pin stays under 0.6 mV at the
estimated current.

The block's static drop is at most 3% on each rail (36 mV at 1.2 V), counted
from its TopMetal1 pins. The chip's drop up to the pins adds to it and belongs
to the chip's budget. The block draws about 25.6 mA at 1.2 V and 106.25 MHz
with both directions at full rate (estimate from the planned cell count and
the PDK's typical views, replaced by the power figure of the sign-off run on
the workload).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Pin
     - Requirement
   * - ``core_clk``
     - 106.25 MHz from the chip reference. It runs whenever the block is in
       use, during a stop too, since the block gates it inside. The
       insertion delay inside the block is at most 3.0 ns and is given by the
       Liberty views, against which the chip balances its tree.
   * - ``rx_clk``
     - Recovered clock from the SerDes, 106.25 MHz +/-100 ppm, with no phase
       relation to ``core_clk``. It may stop or give a truncated pulse.
   * - ``reg_clk``
     - 25 MHz from the management controller. It may stop only while
       ``reg_req`` and ``reg_ack`` are both low.
   * - ``core_rst_n``, ``rx_rst_n``, ``reg_rst_n``
     - Active low, asserted and released at any time, with no order between
       them. Each is held for at least its minimum length while its clock runs:
       34 ``core_clk`` cycles (320 ns), 16 ``rx_clk`` cycles and 8 ``reg_clk``
       cycles (*Helena-VCE interface*, section "Resets").

The outside delays that the block allows are 3.8 ns on the PCS pins in both
directions, 4.9 ns on the crossbar pins each way and 18 ns on the register
port. They count from the mean clock arrival at the block's port registers,
and the Liberty views carry the resulting arcs.

Stop handshake
--------------

Port disable stops the block's gated core clock by request and acknowledge
(*Helena-VCE interface*, section "Stop and restart"). ``stop_req`` is
asynchronous. The chip raises it and holds it until ``stop_ack`` rises, which
takes at most 557 ``core_clk`` cycles with the crossbar accepting and offering
at full rate. A pulse shorter than 3 cycles may be missed. While stopped the
port sends OLS. When ``stop_req`` falls, the clock restarts, ``stop_ack``
falls and the link comes back through the link reset exchange. ``core_clk``
must keep running at the pin throughout.

Scan
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and every clock runs at
25 MHz. In functional mode both are 0 and ``scan_out`` is 0. The eight chains
join ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 5 are on ``core_clk``,
chain 6 on ``rx_clk`` and chain 7 on ``reg_clk``, so each chain is shifted by
its own clock. The root gate and every clock gate pass the clock and the reset
synchronizers pass their reset inputs in shift. The chains are stitched by
location, so their order and lengths are those of the delivered netlist.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Content
   * - GDS
     - the block with the SRAM macros merged in
   * - LEF
     - abstract with the L-shaped outline, the signal pins, the TopMetal1
       supply pins and obstructions on Metal1 to TopMetal1
   * - Liberty
     - one view for each corner (``slow_1p08V_125C``, ``typ_1p20V_25C``,
       ``fast_1p32V_m40C``) in each mode (``func``, ``shift``), six in all,
       each written with only its own corner loaded
   * - netlist
     - the final Verilog netlist with the scan chains
   * - SPEF
     - parasitics extracted from the final layout at maximum, nominal and
       minimum RC
   * - SDC
     - the block's constraints for ``func`` and ``shift``

The views are built by the project's make from the routed database. The fast
corner uses the PDK's SRAM views at -55 C with the cell views at -40 C.
