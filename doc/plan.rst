Helena-VCE implementation
=========================

Helena-VCE is built flat, as the single level ``helena_vce``, in IHP SG13G2
at 106.25 MHz. It holds about 31,000 standard cells and ten SRAM macros, and it
runs on three clocks (``core_clk``, ``rx_clk`` and ``reg_clk``) in the modes
``func`` and ``shift``. Ports, codes, registers and behaviour are specified in
*Helena-VCE interface*, which takes precedence over this page where the two
differ.

Figures read from the PDK name the view they come from. Figures marked as an
estimate rest on the cell count expected before synthesis and are replaced by
the measured figure of the named run once it exists. Cycle counts are
``core_clk`` cycles unless stated otherwise.

Units
-----

Each unit is one module and one file. The core domain has a gated part
behind the root gate and a free-running part ahead of it, and both are clocked
by ``core_clk`` through one tree.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Clock
     - Function
   * - ``vce_rx_frontend``
     - rx
     - PCS input register, ordered-set decode, delimiter checks, CRC-32 at one
       word a cycle, VC_RDY and primitive sequence extraction, FIFO writer
   * - ``vce_rx_fifo``
     - rx and core
     - elastic FIFO of 16 entries, storage and write pointer on ``rx_clk``,
       read side on the gated core clock
   * - ``vce_link_monitor``
     - core
     - activity watch, loss of sync, port state, link reset exchange, credit
       reload
   * - ``vce_classifier``
     - core
     - class map lookup on the D_ID domain byte, channel and route decision,
       drop rules
   * - ``vce_slow_drain``
     - core
     - table of ``SD_ENTRIES`` destinations, lookup, ageing, insertion on
       overstay, count of queued redirected frames, fences
   * - ``vce_buf_write``
     - core
     - circular region of each channel, open frame state, descriptor writes
   * - ``vce_buffer``
     - core
     - eight buffer macros, write fan-out, DOUT capture at each macro, 8:1
       read mux
   * - ``vce_desc_queue``
     - core
     - descriptor macro, 32 descriptors for each channel, head and tail
       pointers
   * - ``vce_scheduler``
     - core
     - weighted round robin over ready heads, head timer, frame reader with
       cut-through, skid buffer to the crossbar
   * - ``vce_tx``
     - core, PCS transmit register free-running
     - crossbar input, four-word store, credit check and decrement in one
       cycle, VC_RDY and primitive insertion, IDLE fill
   * - ``vce_csr``
     - core
     - configuration, counters, class map and slow-drain table access
   * - ``vce_reg_port``
     - reg
     - request and acknowledge handshake, read holding register
   * - ``vce_clock_ctrl``
     - core free-running
     - stop handshake and root gate
   * - ``vce_sync``, ``vce_reset_sync``, ``vce_clock_gate``
     - any
     - two-flop synchronizer, reset synchronizer with scan bypass, clock gate
       on ``sg13g2_slgcp_1``
   * - ``vce_sram_2p_1024x32``, ``vce_sram_2p_256x32``, ``vce_sram_1p_256x16``
     - core
     - macro wrappers with ``A_DLY`` and ``B_DLY`` tied high, BIST inputs
       inactive and byte masks all ones

Pipeline
--------

The receive path carries one word a cycle from the PCS input register through
decode and the CRC check on ``rx_clk``, the elastic FIFO, the classifier and
slow-drain lookup, the buffer writer and the eight buffer macros. The
scheduler reads frames back through the DOUT capture registers and the 8:1
read mux into the skid buffer and the crossbar output register. A frame can
leave on the crossbar once three of its words are stored, and the reader then
follows the writer.

The transmit path takes one word a cycle from the crossbar into a four-word
store, checks and takes the credit of ``xbar_in_vc`` at the SOF, frames the
words with SOF and EOF, and inserts VC_RDY and the port state's primitives
between frames. The PCS transmit register sits on the free-running branch, so
it keeps sending the port's ordered set while the gated clock is stopped.

The cycle-by-cycle steps are given under `Cycle budgets`_.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 16 30

   * - Role
     - Macro
     - Count
     - Size (um)
     - Ports
   * - receive buffer, 8192 words, ``addr[12:10]`` selects the macro
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 8
     - 685.49 x 385.37
     - A writes frames, B reads for the crossbar
   * - descriptors, 32 for each channel
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - 702.83 x 136.97
     - A writes, B reads
   * - class map, 256 entries of 16 bits
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 1
     - 236.80 x 118.78
     - classifier reads first, a register access waits a cycle

Sizes are the ``SIZE`` lines of the PDK's LEF views. All signal pins of the
three macros are on Metal2 along the edge at y = 0 of the macro, and their
obstructions cover Metal1 to Metal4. The supply pins ``VDD!``,
``VDDARRAY!`` and ``VSS!`` run upright on Metal4. On the 2P 1024x32, 40
``VSS!`` stripes run the full height, 8 of the 40 ``VDD!`` stripes run the
full height and 32 stop 47.045 um from the pin edge, and ``VDDARRAY!`` fills
the rest of those stripes from 53.41 um upwards.

Each 2P macro has two clock pins (``A_CLK``, ``B_CLK``) and the class map has
one, so the macros add 19 sinks to the ``core_clk`` tree. The inputs that
switch are, for each buffer macro, ``A_MEN``, ``A_WEN``, ``A_ADDR[9:0]``,
``A_DIN[31:0]``, ``B_MEN``, ``B_REN`` and ``B_ADDR[9:0]`` (56 pins), 52 pins on
the descriptor macro and 27 on the class map, 527 in all. The others are tied.

The timing of the buffer macro, read from the PDK's Liberty views
``RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C`` and
``RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C``, is below in ns. Ports A
and B have the same tables. Delay tables are indexed by the clock's slew and
the output load (0.8 to 64 fF). Constraint tables are indexed by the clock's
slew and the data pin's slew, and the larger of the rise and fall entries is
given. The entry at 8 ps for both slews, the entry at a clock slew of 0.192 ns
and a data slew of 0.062 ns, and the largest entry of the table are quoted.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - slow, 1.08 V, 125 C
     - fast, 1.32 V, -55 C
   * - clock to DOUT, clock slew 8 ps, over the load range
     - 7.408 to 7.548 (rise), 7.298 to 7.409 (fall)
     - 2.718 to 2.774 (rise), 2.684 to 2.727 (fall)
   * - clock to DOUT, clock slew 0.192 ns, over the load range
     - 7.468 to 7.608 (rise)
     - 2.743 to 2.799 (rise)
   * - hold, ``A_DIN``
     - 1.034, 1.043, 1.201
     - 0.396, 0.394, 0.464
   * - hold, ``A_ADDR`` and ``B_ADDR``
     - 0.849, 0.970, 1.380
     - 0.341, 0.404, 0.642
   * - hold, enables (``MEN``, ``WEN``, ``REN``)
     - 0.415, 0.532, 0.939
     - 0.189, 0.251, 0.493
   * - setup, largest entry
     - ``A_MEN`` 0.974, ``A_ADDR`` -0.073, ``A_DIN`` -0.340
     - ``A_MEN`` 0.505, ``A_ADDR`` 0.115, ``A_DIN`` 0.024
   * - minimum clock pulse width
     - 0.40
     - 0.12

The hold requirement grows with the slew of the macro's clock, and setup at
the inputs is negative or under 1 ns, so hold is the binding check at the
macro inputs. The descriptor macro's clock to DOUT is 5.255 to 5.567 ns at the
slow corner, and the class map's 4.994 to 5.303 ns (largest and
smallest entries of the PDK's ``slow_1p08V_125C`` views of those macros).

The PDK ships the SRAMs' fast view at -55 C and the standard cells' at
-40 C (``sg13g2_stdcell_fast_1p32V_m40C``). The fast corner is timed with
these two views together.

Outline
-------

The die is a 1.6:1 rectangle with the core 10 um inside it on all sides. Its
size follows from the starting utilization of 53%, defined as

::

   U = (A_cells + A_macros) / (A_core - A_keepout)

where ``A_cells`` is the standard-cell area after synthesis and the keep-out
counts 300 x 300 um = 0.090 mm2. The macro area from the LEF sizes is
8 x 685.49 x 385.37 + 702.83 x 136.97 + 236.80 x 118.78 = 2,113,338 + 96,267 +
28,127 = 2,237,732 um2, or 2.238 mm2.

The cell area is estimated at 0.63 mm2. The scan flops take 5,000 x 68.95 um2 =
0.345 mm2 (area of ``sg13g2_sdfrbp_1`` in the PDK's cell Liberty), which leaves
0.285 mm2 for 26,000 other cells, 11.0 um2 each on average. The core is then
(0.63 + 2.238) / 0.53 + 0.090 = 5.501 mm2. With the die W = 1.6 H and the core
(W - 20 um) x (H - 20 um), the die is 2,992.7 x 1,870.4 um and the core
2,972.7 x 1,850.4 um.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Estimate
     - Measured (first synthesis run)
   * - standard-cell area after synthesis
     - 0.63 mm2
     - not yet run
   * - macro area
     - 2.238 mm2
     - 2.238 mm2 (LEF)
   * - core area
     - 5.501 mm2
     - not yet run
   * - core, width x height
     - 2,972.7 x 1,850.4 um
     - not yet run
   * - die, width x height
     - 2,992.7 x 1,870.4 um
     - not yet run

The outline is fixed from the measured cell area at RTL freeze, by the same
formula, and does not change after that.

Floorplan
---------

Coordinates below are in um, in the frame of the estimated core with its
origin at the core's southwest corner. With the measured core the gaps and the
spine change and the rules stay.

Macros
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Object
     - Orientation
     - Place
   * - keep-out
     -
     - 300 x 300 um at the die's southwest corner (core x and y below 290),
       placement and routing blockage on all layers of the block, with a
       halo of 20 um inside the block
   * - N1 to N4
     - R0, pins south
     - flush with the north core edge (y from 1,465.1 to 1,850.4) at x = 0,
       762.4, 1,524.8 and 2,287.2, three equal gaps of (2,972.7 - 4 x 685.49)
       / 3 = 76.9 um
   * - S2 to S4
     - MX, pins north
     - flush with the south core edge (y from 0 to 385.4), below N2 to N4
   * - S1
     - MX, pins north
     - at the west end (x = 0), raised to y = 290 + 20 = 310 to clear the
       keep-out and its halo, top edge at 695.4
   * - class map
     - pins toward the classifier
     - in the west part of the spine between the FIFO and the buffer writer,
       clear of the logic along N1's and S1's pin edges
   * - descriptor macro
     - pins toward the scheduler
     - in the spine at the centre line x = 1,486.4

The spine is the channel between the rows from west to east, and the pin edges
of all buffer macros face it. It is 1,465.1 - 385.4 = 1,079.7 um high between
the rows and 1,465.1 - 695.4 = 769.7 um at the west end above S1. The pocket
below S1 and east of the keep-out's halo (x from 310 to 685.5, y below 310) has
no pins nearby and gets a placement blockage, so that no logic is placed where
its only way to the spine is the gap between S1 and S2.

If the measured core is wide enough, S1 joins the south row, flush with the
south edge from x = 310. The row then needs 310 + 4 x 685.49 = 3,052.0 um plus
the gaps between its macros, about 3.08 mm of core.

Logic
~~~~~

Logic is placed along the data flow.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Logic
   * - west end, between N1's and S1's pin edges
     - rx front end, FIFO, link monitor, classifier beside the class map, and
       the PCS transmit register beside the PCS pins
   * - centre of the spine
     - buffer writer, descriptor queue beside its macro, slow-drain table,
       scheduler
   * - along each buffer macro's pin edge
     - the macro's branch of the write bus with its hold buffers, its 32 DOUT
       capture flops and its local clock driver
   * - east end
     - read mux output, skid buffer and crossbar output registers, transmit
       input with its store and credit counters
   * - below the central north gaps
     - register port, CSRs and counters
   * - at the ``core_clk`` pin
     - stop controller and root gate

The write bus (data, address and enables) is registered once at the writer and
buffered along the spine to the eight macros. The transmit words cross the
spine from the east end to the PCS transmit register at the west end.

Pins
~~~~

The block has 277 signal pins (the ports of *Helena-VCE interface*, section
"Ports"), none on the south edge. West and east pins are on Metal3, north pins
on Metal4.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Edge
     - Span (core y or gap)
     - Pins in order
   * - west, north to south
     - y from 1,465.1 to 695.4, 73 pins at 10.5 um
     - ``pcs_tx_data[31:0]``, ``pcs_tx_ctrl[3:0]``, ``pcs_rx_ctrl[3:0]``,
       ``pcs_rx_data[31:16]``, ``rx_clk``, ``pcs_rx_data[15:0]``
   * - east, north to south
     - y from 1,465.1 to 385.4, 98 pins at 11.0 um
     - ``xbar_out_data[31:0]``, ``xbar_out_route[7:0]``, ``xbar_out_vc[2:0]``,
       ``xbar_out_sof_code[2:0]``, ``xbar_out_eof_code[1:0]``,
       ``xbar_out_sof``, ``xbar_out_eof``, ``xbar_out_abort``,
       ``xbar_out_valid``, ``xbar_out_ready``, ``xbar_in_ready``,
       ``xbar_in_valid``, ``xbar_in_sof``, ``xbar_in_eof``, ``xbar_in_abort``,
       ``xbar_in_vc[2:0]``, ``xbar_in_sof_code[2:0]``,
       ``xbar_in_eof_code[1:0]``, ``xbar_in_data[31:0]``
   * - north, west to east
     - gap between N1 and N2, 19 pins
     - ``rx_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
   * - north, west to east
     - gap between N2 and N3, 23 pins
     - ``stop_req``, ``stop_ack``, ``link_up``, ``core_rst_n``, ``core_clk``
       (at x = 1,486.4), ``reg_rst_n``, ``reg_clk``, ``reg_req``, ``reg_we``,
       ``reg_ack``, ``reg_err``, ``reg_addr[11:0]``
   * - north, west to east
     - gap between N3 and N4, 64 pins
     - ``reg_wdata[31:0]``, ``reg_rdata[31:0]``

``rx_clk`` sits in the middle of the receive pins so that its tree spreads
north and south along the west edge.

Routing layers
~~~~~~~~~~~~~~

Signals are routed on Metal1 to Metal5. The PDK's technology LEF gives
Metal1, Metal3 and Metal5 horizontal at a pitch of 0.42 um and Metal2 and
Metal4 vertical at 0.48 um. Over a macro only Metal5 is free. The
grid uses the Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps, which are the block's supply pins. TopMetal2 belongs to the chip.

Power grid
~~~~~~~~~~

The grid is built from three layers.

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 16 16

   * - Layer
     - Use
     - Width (um)
     - Pitch of each net (um)
     - Direction
   * - Metal1
     - cell rails at each row boundary (row height 3.78)
     - 0.44
     - 7.56
     - horizontal
   * - Metal5
     - straps over each macro, crossing its Metal4 supply pins
     - 2.0
     - 40, VDD and VSS 20 apart
     - horizontal
   * - TopMetal1
     - straps over the whole core, block pins
     - 4.0
     - 150, VDD and VSS 75 apart
     - vertical

The rails join the TopMetal1 straps by a via stack at each crossing. Over the
logic, Metal5 carries signals only. ``VDD!`` and ``VDDARRAY!`` of all macros
are connected to ``VDD``. A 40 um pitch puts a ``VDD`` strap inside the 47.045
um band next to each macro's pin edge, where 32 of its ``VDD!`` stripes end.
TopMetal1 straps west of x = 310 stop at the keep-out's halo.

The static drop is limited to 3% on each rail, 0.03 x 1.2 V = 36 mV at the
typical corner where it is judged. The current below is an estimate from the
planned cell count and the PDK's typical Liberty views at 106.25 MHz, to be
replaced by the power figure of the sign-off run on the workload.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part
     - Estimate at 1.2 V, 106.25 MHz
   * - buffer macros, one write and one read a cycle
     - (58.92 + 48.27) pJ x 106.25 MHz = 11.39 mW
   * - descriptor macro, one write and one read a frame, a frame every 15
       cycles at the shortest (SOF, 7 words, EOF and 6 ordered sets)
     - (33.45 + 26.01) pJ / 15 x 106.25 MHz = 0.42 mW
   * - class map, one read a frame
     - 14.19 pJ / 15 x 106.25 MHz = 0.10 mW
   * - clock pins of 5,000 flops, no gating
     - 5,000 x 0.0218 pJ x 106.25 MHz = 11.55 mW
   * - clock tree, twice the flops' clock pin load
     - 2 x 5,000 x 2.94 fF x (1.2 V)^2 x 106.25 MHz = 4.50 mW
   * - 26,000 other cells, 10% toggling a cycle, 3 fJ internal energy
       (about that of ``sg13g2_nand2_1``) and 10 fF load
     - 26,000 x 0.1 x 10.2 fJ x 106.25 MHz = 2.82 mW
   * - total
     - 30.8 mW, 25.6 mA

The SRAM energies are the ``A_CLK`` internal power entries (write with
``A_MEN`` and ``A_WEN``, read with ``A_MEN`` and ``A_REN``) of the PDK's
``typ_1p20V_25C`` views, and the flop's figures are the ``CLK`` internal power
and capacitance of ``sg13g2_sdfrbp_1`` in ``sg13g2_stdcell_typ_1p20V_25C``.
The toggle rate and net load of the other cells are assumptions of the
estimate. The cells draw 15.7 mA, which over 0.63 mm2 of cells is 2.50e-8
A/um2 at full local density. The busiest buffer macro, written and read in the
same cycle, draws 9.49 mA over 264,167 um2, 3.59e-8 A/um2.

The drops at the estimated current follow from the sheet resistances of the
technology LEF (Metal1 0.135, Metal5 0.103, TopMetal1 0.021 ohm per square)
and 20 ohm for each cut of Via1 to Via4.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Element
     - Model
     - Drop
   * - Metal1 rail between TopMetal1 straps 150 um apart
     - 2.50e-8 A/um2 x 7.56 um on 0.307 ohm/um, fed at both ends, P^2 / 8
     - 0.16 mV
   * - via stack at a crossing, ten cuts a level
     - 28 uA through about 9 ohm
     - 0.25 mV
   * - Metal5 over the busiest macro, 9 straps of each net
     - 1.05 mA a strap spread over 685 um on 0.052 ohm/um, 150 um between
       TopMetal1 straps
     - 0.22 mV
   * - TopMetal1 between the chip's TopMetal2 straps 400 um apart
     - 3.59e-8 A/um2 x 150 um on 0.0053 ohm/um, Q^2 / 8
     - 0.57 mV
   * - total
     -
     - 1.2 mV of 36 mV

The drop does not set the pitch, since it stays under 3% for about 30 times
the estimated current. The widths follow from the DC current limits of the
technology LEF. A Metal5 strap over the busiest macro carries 1.05 mA against
2 mA/um, so it needs 0.53 um and has 2.0. A TopMetal1 strap carries at most
3.59e-8 x 150 x 1,850 = 10 mA against 15 mA/um, so it needs 0.7 um and has
4.0, which also gives the chip's TopVia2 room at each crossing. The TopMetal1
pitch of 150 um gives each buffer macro four crossings of each net
(685.49 / 150 = 4.6), and keeps the via stacks to one column every 75 um on
Metal2 to Metal4.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 12 24 12 10 14 10 18

   * - Clock
     - Source and pin
     - func period
     - shift period
     - uncertainty setup / hold
     - skew
     - insertion
   * - ``core_clk``
     - chip reference, north centre
     - 9.411 ns
     - 40 ns
     - 0.3 / 0.05 ns
     - 0.6 ns
     - 3.0 ns
   * - ``rx_clk``
     - SerDes, west, asynchronous
     - 9.410 ns
     - 40 ns
     - 0.3 / 0.05 ns
     - 0.5 ns
     - 2.7 ns
   * - ``reg_clk``
     - management controller, north, asynchronous
     - 40 ns
     - 40 ns
     - 1.0 / 0.05 ns
     - 0.8 ns
     - not limited

106.25 MHz is a period of 9.4118 ns, taken as 9.411 ns. ``rx_clk`` is timed at
its fast end, 9.4118 / 1.0001 = 9.4108 ns, taken as 9.410 ns. The scan shift
period is 40 ns (25 MHz) on all three clocks. Skew and insertion are measured
over all sinks, macro clock pins included. Clock nets keep the PDK's fanout
limit of 8 (``default_max_fanout`` of the cell Liberty), and the tree's
leaves take at most 8 sinks.

core_clk tree
~~~~~~~~~~~~~

``core_clk`` is one tree from the pin at the north centre. The root gate
(``vce_clock_gate`` in ``vce_clock_ctrl``) is the first cell of the gated part,
placed at the pin. The free-running sinks (the stop controller with
``stop_ack``, its reset synchronizer, and the PCS transmit register at the west
edge) hang on a branch that starts at the pin and is balanced to the gated
leaves (*Helena-VCE design review*, DR7). Skew and insertion are judged over
both parts together.

Each buffer macro has a local subtree whose driver sits beside its two clock
pins. The driver feeds ``A_CLK`` and ``B_CLK`` directly and the 32 DOUT capture
flops through one stage of four leaf buffers, so the macro's clock arrives
before its capture flops' clock. That difference must stay between 0 and 0.3 ns
at every corner, and the macro clock must never arrive later than its flops. A
later macro clock would take time from the DOUT path and add to the hold
requirement at the macro inputs (DR12). The descriptor macro and the class map
are clocked in the same way from a driver beside their clock pins.

Each register on a port path is placed so that its clock arrives within 0.25 ns
of the mean arrival of its clock at each corner (DR14). On ``core_clk`` these
are the PCS transmit register at the west edge, the crossbar registers at the
east edge, and the ``stop_ack`` and ``link_up`` registers. The same rule holds
for the PCS input register on ``rx_clk`` and the register port's registers on
``reg_clk``.

rx_clk and reg_clk trees
~~~~~~~~~~~~~~~~~~~~~~~~

The ``rx_clk`` tree starts at the west pin and serves only the west end: the
rx front end, the FIFO's storage and write pointer, the rx reset synchronizer
and the core-to-rx synchronizers. The ``reg_clk`` tree starts at its north pin
and serves only the register port below the central gaps.

Resets
~~~~~~

Each reset port asserts its domain at once and releases it through a two-flop
synchronizer (``vce_reset_sync``) on its own clock. The last stage is clocked
from a leaf at its tree's mean arrival and drives a balanced buffer tree to
the reset pins of all flops of the domain. The core reset's synchronizer sits
on the free-running branch at the ``core_clk`` pin, the rx reset's at the west
end, and the reg reset's at the register port.

A flop whose clock is up to one skew later than the synchronizer's passes
removal at the fast corner when the tree's minimum delay, clock to Q included,
is at least the skew plus removal plus the hold uncertainty. A flop whose clock
is up to one skew earlier passes recovery at the slow corner when the tree's
maximum delay is at most the period less the setup uncertainty, recovery and
skew, which also makes the release reach all flops within one cycle. In the
PDK's cell Liberty the removal of ``sg13g2_sdfrbp_1`` is at most 0.032 ns
(``fast_1p32V_m40C``, largest entry) and its recovery at most 0.399 ns
(``slow_1p08V_125C``, reset slew up to 0.516 ns).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Domain
     - Minimum delay, fast corner
     - Maximum delay, slow corner
   * - core
     - 0.6 + 0.032 + 0.05 = 0.68 ns
     - 9.411 - 0.3 - 0.399 - 0.6 = 8.11 ns
   * - rx
     - 0.5 + 0.032 + 0.05 = 0.58 ns
     - 9.410 - 0.3 - 0.399 - 0.5 = 8.21 ns
   * - reg
     - 0.8 + 0.032 + 0.05 = 0.88 ns
     - 40 - 1.0 - 0.399 - 0.8 = 37.80 ns

The reset trees keep the slew at the flops' reset pins under 0.516 ns. In
shift mode each synchronizer passes its reset input directly.

Timing budgets
--------------

All budgets are at the slow corner with the 5% derate on cells and nets,
except where the fast corner is named.

Buffer read path
~~~~~~~~~~~~~~~~

The buffer macro's DOUT is captured by a register beside its pin edge, and the
8:1 mux takes the next cycle. The DOUT path leaves

   9.411 - 0.3 - 1.05 x 7.548 - 0.352 = 0.83 ns

for the wire from DOUT to the capture flop and for clock variation on the
part of the local subtree that the macro and its flops do not have in common.
Here 7.548 ns is the largest clock to DOUT at a clock slew of 8 ps and 0.352
ns is the setup of ``sg13g2_sdfrbp_1`` at 18.6 ps slews (fall, slow corner).
At a macro clock slew of 0.192 ns the clock to DOUT is 7.608 ns and the margin
0.77 ns. The capture flops' later clock (0 to 0.3 ns) adds to the margin.

Hold at the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~

Hold binds at the macro inputs (DR13). The delay that each input needs, from
the launching register's clock to the macro pin, is the hold requirement at a
macro clock slew of 0.192 ns plus the hold uncertainty of 0.05 ns, less the
time by which the macro's clock arrives before the launching register's. The
table gives it for a macro clock that is not early.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Inputs
     - slow corner
     - fast corner
   * - ``A_DIN``
     - 1.043 + 0.05 = 1.09 ns
     - 0.394 + 0.05 = 0.44 ns
   * - ``A_ADDR``, ``B_ADDR``
     - 0.970 + 0.05 = 1.02 ns
     - 0.404 + 0.05 = 0.45 ns
   * - enables
     - 0.532 + 0.05 = 0.58 ns
     - 0.251 + 0.05 = 0.30 ns

The launching register's clock to Q is at least 0.270 ns at the slow corner and
0.119 ns at the fast one (``sg13g2_sdfrbp_1``, light load). At the macro
nearest the writer an ``A_DIN`` bit therefore misses by about 1.09 - 0.27 =
0.82 ns at the slow corner and 0.44 - 0.12 = 0.32 ns at the fast one, which two
``sg13g2_dlygate4sd3_1`` cover (0.538 to 0.570 ns at the slow corner, 0.240 to
0.244 ns at the fast one, light load). An enable needs one. Farther macros get
part of the delay from the spine's wire and buffers. The estimate of 600 hold
buffers allows 1.14 cells for each of the 527 inputs that switch. Hold must be
met at both corners, with no waiver at any macro input.

At the largest clock slew in the tables the requirement rises to 1.201 ns
(``A_DIN``) and 1.380 ns (``A_ADDR``) at the slow corner, so the local driver
beside the clock pins keeps the macro clock's slew small.

Port budgets
~~~~~~~~~~~~

A port delay counts from the mean clock arrival at the registers, so the
insertion delay is not charged to it. The register's offset from the mean
(at most 0.25 ns) and its setup (0.352 ns) are.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 28 28

   * - Ports
     - Clock
     - Outside
     - Left inside
     - Covers
   * - ``pcs_rx_*``
     - ``rx_clk``
     - 3.8 ns in
     - 9.410 - 0.3 - 3.8 - 0.25 - 0.352 = 4.71 ns
     - input buffer and wire to the PCS input register
   * - ``pcs_tx_*``
     - ``core_clk``
     - 3.8 ns out
     - 9.411 - 0.3 - 3.8 - 0.25 = 5.06 ns
     - clock to Q of the PCS transmit register, output buffer and wire
   * - ``xbar_*`` inputs
     - ``core_clk``
     - 4.9 ns in
     - 9.411 - 0.3 - 4.9 - 0.25 - 0.352 = 3.61 ns
     - input buffer, wire and the logic ahead of the first register
       (``xbar_out_ready`` into the skid buffer, ``xbar_in_valid`` into the
       store)
   * - ``xbar_*`` outputs
     - ``core_clk``
     - 4.9 ns out
     - 9.411 - 0.3 - 4.9 - 0.25 = 3.96 ns
     - clock to Q, output buffer and wire
   * - ``reg_*`` inputs
     - ``reg_clk``
     - 18 ns in
     - 40 - 1.0 - 18 - 0.25 - 0.352 = 20.40 ns
     - input buffer and wire
   * - ``reg_*`` outputs
     - ``reg_clk``
     - 18 ns out
     - 40 - 1.0 - 18 - 0.25 = 20.75 ns
     - clock to Q, output buffer and wire

Each input enters a register through at most the logic named above. The
minimum outside delay is 0 on all ports, so an input path needs at least
0.05 + 0.25 = 0.30 ns beyond the register's hold, and an output path needs at
least 0.30 ns from its register's clock, so that the output does not change
before 0.05 ns after the mean arrival. The port buffers and, where needed, a
delay cell give that.

Crossings
~~~~~~~~~

Each crossing goes through a wrapper and is bounded by
``set_max_delay -ignore_clock_latency`` of at most 9.4 ns with
``set_false_path -hold``. No clock groups are used.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - From, to
     - Signal
     - Why the bound is safe
   * - rx to core
     - FIFO storage words
     - The word is written no later than the write pointer that shows it,
       and the reader sees the pointer only after its two-flop synchronizer,
       at least one full core period after it changed, so a word that
       settles within 9.4 ns is stable when it is read.
   * - rx to core, core to rx
     - Gray write and read pointers
     - One bit changes at a time, and a bound under one period of the
       receiving clock keeps the bits from passing each other, so the
       synchronizer sees the old or the new value.
   * - rx to core
     - activity toggle
     - A single bit into a two-flop synchronizer. It changes every second
       ``rx_clk`` cycle, and the bound keeps each change visible within the
       next core cycle.
   * - rx to core, core to rx
     - rx in reset, link hold
     - Reset bridges assert at once and release through a synchronizer, so
       only the release is timed, and the bound keeps it within a cycle.
   * - reg to core
     - ``reg_req``, with address and write data held
     - The address and data are stable from the rise of ``reg_req`` until the
       acknowledge, and the core samples them only after the request has
       passed its synchronizer.
   * - core to reg
     - acknowledge, core available, read data held
     - The read data are held until ``reg_req`` falls and are sampled only
       after the acknowledge has passed its synchronizer on ``reg_clk``, at
       least 40 ns later.
   * - outside to each domain
     - ``stop_req`` (core free-running), the three reset ports
     - Asynchronous inputs into two-flop synchronizers. The bound counts from
       the port.

Cycle budgets
-------------

The budgets below are design targets. Each is confirmed by the named bench
run, and where the run prints a figure, the largest value seen counts.

Cut-through
~~~~~~~~~~~

From the cycle in which a SOF is at the PCS pins to the cycle in which the
first crossbar word is offered (``xbar_out_valid`` with ``xbar_out_sof``),
channel empty, limit 20 (latency run, ``cut_through_cycles``).

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Cycle
     - Step
     - Unit
   * - 0, 1, 2
     - PCS input register, ordered-set decode, FIFO write (``rx_clk``)
     - ``vce_rx_frontend``, ``vce_rx_fifo``
   * - 3, 4, 5
     - write pointer update, two-flop synchronizer on ``core_clk``
     - ``vce_rx_fifo``
   * - 6, 7
     - FIFO read of the SOF entry, then of header word 0
     - ``vce_rx_fifo``
   * - 8, 9
     - class map read on the domain byte and slow-drain lookup on D_ID, then
       channel, route and drop decision
     - ``vce_classifier``, ``vce_slow_drain``
   * - 10
     - first buffer write, frame open and visible to the scheduler
     - ``vce_buf_write``
   * - 11, 12
     - second and third words stored
     - ``vce_buf_write``
   * - 13
     - grant, since the reader starts with three words stored
     - ``vce_scheduler``
   * - 14
     - read address at the macro's B port
     - ``vce_scheduler``
   * - 15
     - DOUT capture
     - ``vce_buffer``
   * - 16
     - 8:1 read mux
     - ``vce_buffer``
   * - 17
     - crossbar output register, the word is offered from cycle 18
     - ``vce_scheduler``

The phase of ``rx_clk`` against ``core_clk`` and a late resolution of the
pointer synchronizer can delay the FIFO read by one cycle, so the target is
cycle 19 at the latest, one cycle inside the limit.

Credit return
~~~~~~~~~~~~~

From the cycle in which the last word's read address is at the macro to the
cycle in which the VC_RDY is in the PCS transmit register, transmit idle,
limit 6 (latency run, ``credit_return_cycles``).

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Cycle
     - Step
     - Unit
   * - 0
     - last word's read address at the macro
     - ``vce_scheduler``
   * - 1
     - free event, return owed on the credit channel
     - ``vce_scheduler``
   * - 2
     - owed counter, VC_RDY selected
     - ``vce_tx``
   * - 3
     - PCS transmit register holds the VC_RDY
     - ``vce_tx``

The target is cycle 3. Transmit may take until cycle 5, which keeps one cycle
inside the limit.

Stop acknowledge
~~~~~~~~~~~~~~~~

From the rise of ``stop_req`` to the rise of ``stop_ack``, with the crossbar
accepting and offering at full rate, limit 557, the longest frame of 537 words
plus 20 (stop_restart run).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Step
   * - 0
     - ``stop_req`` rises
   * - 1, 2
     - two-flop synchronizer on the free-running branch
   * - 3, or 4
     - stop pending, one cycle later with a late resolution
   * - -3 to 533
     - the longest frame whose SOF is read from the FIFO before the stop is
       pending (in cycle 3 with a late resolution) is still arriving. Its SOF
       was at the pins 6 cycles before the read, and its EOF is at the pins
       536 cycles after its SOF.
   * - 552
     - its cut-through copy has drained, with the last crossbar word accepted
       at most 19 cycles after the EOF was at the pins
   * - 553
     - grant, with no crossbar frame in transfer, transmit between frames
       with its store empty, no received frame open and no register access in
       progress
   * - 554
     - offline, with the link hold asserted, ``link_up`` low and the PCS
       transmit register on OLS
   * - 555
     - root gate closed
   * - 556
     - ``stop_ack`` high

The target is cycle 556, one inside the limit, so the controller may take at
most four cycles from the grant to ``stop_ack``. Frames whose SOF is read after
the stop is pending are dropped at the SOF and are never open. A crossbar
input frame accepted before the stop is pending has at most 535 words and up
to three cycles of pause, and it leaves the store well before cycle 552. A
register access in progress completes within 12 ``reg_clk`` cycles (480 ns,
51 core cycles).

Size
----

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Flops
     - Cells
   * - rx domain and FIFO
     - 800
     - 3,500
   * - classifier, slow-drain table (32 entries)
     - 1,400
     - 9,000
   * - buffer, writer, descriptors, scheduler
     - 1,300
     - 7,500
   * - transmit
     - 300
     - 2,000
   * - CSR, counters, register port, clock control
     - 1,200
     - 8,400
   * - hold buffers at the macro inputs
     -
     - 600
   * - total, estimate
     - 5,000
     - 31,000
   * - total, measured (first synthesis run)
     - not yet run
     - not yet run

``SD_ENTRIES`` (16 to 48, 32 planned) is set after the first synthesis to the
value whose cell count comes nearest 31,000. The table size changes the area
most, and throughput stays one word a cycle each way at any size.

Scan
----

Scan uses ``sg13g2_sdfrbp`` flops in eight chains, each on one clock: chains 0
to 5 on ``core_clk``, chain 6 on ``rx_clk`` and chain 7 on ``reg_clk``
(*Helena-VCE interface*, section "Test mode"). Since no chain mixes clocks,
none needs a lockup latch. The flops are swapped after the floorplan and the
chains are stitched by location after the first global placement, with the
core flops divided into six chains of about equal length. No chain ends on the
first stage of a synchronizer. Each clock gate takes its test enable from
``scan_en``, ``test_mode`` holds the root gate open, and each reset
synchronizer passes its reset input in shift mode. ``scan_en`` is driven
through a buffer tree.
