Helena-VCE implementation
=========================

Helena-VCE is built flat, as the single level ``helena_vce``, in IHP SG13G2
at 106.25 MHz. Its synthesized netlist holds 34,539 standard cells, 31,670 of
them logic cells without buffers and ties, with 6,084 flops and ten SRAM
macros (run 06). It runs on three clocks (``core_clk``, ``rx_clk`` and
``reg_clk``) in the modes ``func`` and ``shift``. Ports, codes, registers and
behaviour are specified in *Helena-VCE interface*, which takes precedence over
this page where the two differ.

Figures read from the PDK name the view they come from. A measured figure
names the run that made it, as listed in *Runs*. A figure that has no
measurement yet is marked as an estimate. Cycle counts are ``core_clk`` cycles
unless stated otherwise. Layout coordinates are in um from the core's
southwest corner, which lies at (10.08, 11.34) in the layout's DEF.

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
     - elastic FIFO of 16 entries, storage (without reset) and write pointer
       on ``rx_clk``, read side on the gated core clock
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

Size
----

The first synthesis counted more logic than planned, so the slow-drain table
was synthesized at three sizes with all else unchanged (run 01). Logic cells
are counted without buffers and ties, which the layout flow removes and
replaces.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - ``SD_ENTRIES``
     - Logic cells
     - Flops
     - Standard-cell area (um2)
   * - 16
     - 28,854
     - 5,668
     - 516,586
   * - 24
     - 31,245
     - 6,084
     - 559,227
   * - 32
     - 33,215
     - 6,500
     - 595,696

The table costs (33,215 - 28,854) / 16 = 273 logic cells an entry on average.
Twenty-four entries come nearest the planned 31,000 logic cells, so
``SD_ENTRIES`` is 24. Throughput is one word a cycle each way at any size.

The plan's count of 31,000 cells and 5,000 flops was exceeded mostly by the
registers' enables. The kit has no flop with an enable, so each enabled bit
costs a multiplexer ahead of its flop. The excess was not removed by cutting
function.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Plan
     - Measured
   * - logic cells
     - 31,000
     - 31,245 at 24 entries (run 01); 31,670 in the netlist of runs 03 to
       08, after later RTL changes; 31,337 after the fixes of the closure
       (run 13)
   * - flops
     - 5,000
     - 6,084 (runs 01 and 06)
   * - standard cells after synthesis, buffers and ties included
     - 0.63 mm2
     - 34,539 cells of 562,174 um2 (run 06); 34,033 of 557,409 um2
       (run 13)
   * - standard-cell area of the routed layout
     -
     - 716,260 um2, with scan flops, clock trees, repair and hold cells
       (run 05); 720,480 um2 (run 13)
   * - hold cells
     - 600
     - 295, of which 167 serve the SRAM inputs (run 05)

Outline
-------

The die is a 1.6:1 rectangle with the core 10 um inside it on all sides. Its
size follows from the starting utilization of 53%, defined as

::

   U = (A_cells + A_macros) / (A_core - A_keepout)

where ``A_cells`` is the standard-cell area of the synthesized netlist from
the cells' LEF sizes, and ``A_macros`` the SRAMs' area from theirs,
8 x 685.49 x 385.37 + 702.83 x 136.97 + 236.80 x 118.78 = 2,237,732 um2.
``A_keepout`` is the part of the 300 x 300 um keep-out that lies inside the
core, 290 x 290 = 84,100 um2. The floorplan stage reads the netlist's areas and
solves

::

   A_core = (A_cells + A_macros) / 0.53 + 84,100
   (1.6 H - 20) x (H - 20) = A_core

for the die height H. It then rounds the core height up to whole rows of
3.78 um, sets the die width to 1.6 times the die height on whole sites of
0.48 um, and prints each figure in lines that begin with ``floorplan:``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Plan estimate
     - Run 02, 32 entries
     - Runs 03 to 06, 24 entries
   * - ``A_cells`` (um2)
     - 630,000
     - 596,001
     - 562,471
   * - ``A_core`` from the formula (um2)
     - 5,501,000, with the whole keep-out taken as 90,000
     - 5,430,767
     - 5,367,502
   * - core (um)
     - 2,972.7 x 1,850.4
     - 2,957.28 x 1,840.86
     - 2,939.04 x 1,829.52, 484 rows of 6,123 sites, 5,377,032 um2
   * - die (um)
     - 2,992.7 x 1,870.4
     - 2,977.28 x 1,860.86
     - 2,959.04 x 1,849.52
   * - utilization at the start, without the keep-out
     - 53%
     - 52.87%
     - 52.9%

Until RTL freeze the floorplan stage computed the outline from the netlist
that it was given, so the outline followed each synthesis. At freeze the
outline of the 24-entry netlist was fixed: the floorplan settings give 484 rows
of 6,123 sites (``FLOORPLAN_ROWS``, ``FLOORPLAN_SITES``), and the sign-off
limits hold the die area between 5,472,000 and 5,473,600 um2. A later netlist
moves neither the die nor the macros, pins and grid. The floorplan stage still
prints the starting utilization of the netlist that it is given, and the
floorplan check holds the die to the frozen size. Run 02 used the 32-entry netlist and runs 03 to 06
the 24-entry one. The routed layout of run 05 reaches
(716,260 + 2,237,732) / (5,377,032 - 84,100) = 55.8% without the keep-out.
The sign-off reports 54.9% over the whole core (run 06).

Floorplan
---------

Macros
~~~~~~

The floorplan stage finds the SRAMs by master name and places them by the
rules below. Positions are those of runs 03 to 06.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Object
     - Orientation
     - Place
   * - keep-out
     -
     - 300 x 300 um at the die's southwest corner, with a 20 um halo inside
       the block, so x and y below 310 in the core
   * - N1 to N4
     - R0, pins south
     - flush with the north core edge (y from 1,444.15 to 1,829.52) at
       x = 0, 751.185, 1,502.365 and 2,253.55, with three gaps of
       (2,939.04 - 4 x 685.49) / 3 = 65.69 um
   * - S2 to S4
     - MX, pins north
     - flush with the south core edge (y from 0 to 385.37), below N2 to N4
   * - S1
     - MX, pins north
     - at the west end (x = 0), raised to y = 290 + 20 = 310 to clear the
       keep-out and its halo, top edge at 695.37
   * - class map
     - MX, pins north
     - centred on the S1 column at x = 224.345, 100 um above S1 on whole rows
       (y = 797.58)
   * - descriptor macro
     - MX, pins north
     - centred on the core at x = 1,118.105, 100 um above the south row on
       whole rows (y = 487.62)

Every macro has a 10 um halo in which no rows are left. The spine is the
channel between the rows from west to east, and the pin edges of all buffer
macros face it. It is 1,444.15 - 385.37 = 1,058.78 um high between the rows
and 1,444.15 - 695.37 = 748.78 um at the west end above S1.

S1 joins the south row only if the four macros fit east of the keep-out's halo
with gaps of at least twice the macro halo. That needs a core of
310 + 4 x 685.49 + 3 x 20 = 3,111.96 um, about 3.11 mm, and the core is
2,939.04 um wide, so S1 stays raised. The pocket below S1 and east of the
keep-out (x from 310 to 685.49, y below 310) keeps its rows without a
blockage. In run 05 it holds fill cells only.

The keep-out and its halo, a 320 x 320 um square at the die's corner, hold no
row, no cell and no metal of the block. The floorplan stage removes the rows
there and sets a placement blockage and a routing obstruction on every routing
layer, Metal1 to TopMetal2. The kit's density rules were not checked at this
level, since the sign-off's DRC reports that density was not checked (run 06).
The density inside the keep-out is therefore left to the chip, which places
the process monitor and its own fill there.

Logic
~~~~~

Placement is timing-driven, at a target density of 0.62, and only the output
registers are fixed beforehand (see `Port registers`_). The units still fall
along the data flow. The table gives the x range of each unit's cells and
their centre in run 05.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - x range
     - centre (x, y)
   * - ``vce_rx_frontend``
     - 481 to 849
     - 621, 1,138
   * - ``vce_rx_fifo``
     - 685 to 1,082
     - 857, 1,066
   * - ``vce_classifier``
     - 228 to 1,925
     - 1,155, 918
   * - ``vce_slow_drain``
     - 1,046 to 2,091
     - 1,443, 1,150
   * - ``vce_desc_queue``
     - 1,120 to 1,831
     - 1,490, 668
   * - ``vce_buf_write``
     - 847 to 2,447
     - 2,115, 811
   * - ``vce_scheduler``
     - 1,347 to 2,922
     - 2,028, 715
   * - ``vce_csr``
     - 1,416 to 2,338
     - 2,027, 1,147
   * - ``vce_reg_port``
     - 1,450 to 2,252
     - 2,008, 1,469
   * - ``vce_tx``
     - 0 to 2,922
     - 1,336, 934

``vce_tx`` spans the die because its PCS transmit register stands at the west
edge and its crossbar input at the east. The write bus is registered once at
the writer and buffered along the spine to the eight macros, and the 32 DOUT
capture flops of each buffer macro lie along its pin edge.

Pins
~~~~

The block has 277 signal pins (the ports of *Helena-VCE interface*, section
"Ports"), none on the south edge. West and east pins are on Metal3. North pins
alternate between Metal4 and Metal2. Each group of ports is spread evenly over
its span in the order given, each bus from bit 0 upwards.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Edge
     - Span (core)
     - Pins in order
   * - west, south to north
     - y from 705.37 to 1,434.15, 73 pins at 9.98 um
     - ``pcs_tx_data``, ``pcs_tx_ctrl``, ``rx_clk``, ``pcs_rx_ctrl``,
       ``pcs_rx_data``
   * - east, south to north
     - y from 395.37 to 1,434.15, 98 pins at 10.60 um
     - ``xbar_out_valid``, ``xbar_out_ready``, ``xbar_out_sof``,
       ``xbar_out_eof``, ``xbar_out_abort``, ``xbar_out_vc``,
       ``xbar_out_route``, ``xbar_out_sof_code``, ``xbar_out_eof_code``,
       ``xbar_out_data``, ``xbar_in_valid``, ``xbar_in_ready``,
       ``xbar_in_sof``, ``xbar_in_eof``, ``xbar_in_abort``, ``xbar_in_vc``,
       ``xbar_in_sof_code``, ``xbar_in_eof_code``, ``xbar_in_data``
   * - north, west to east
     - gap between N1 and N2, 19 pins
     - ``rx_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - north, west to east
     - west half of the gap between N2 and N3, 18 pins
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_ack``,
       ``reg_err``, ``reg_addr``
   * - north
     - centre of the die (x = 1,469.36)
     - ``core_clk``
   * - north, west to east
     - east half of the gap between N2 and N3, 4 pins
     - ``core_rst_n``, ``stop_req``, ``stop_ack``, ``link_up``
   * - north, west to east
     - gap between N3 and N4, 64 pins
     - ``reg_wdata``, ``reg_rdata``

The west and east spans end 10 um short of the macros, and the north spans
fill the gaps between them. The west pins lie between S1 and N1, and
``rx_clk`` is the middle one, between the transmit and receive pins.

Routing layers
~~~~~~~~~~~~~~

Signals are routed on Metal2 to Metal5, and Metal1 carries only the cells'
own shapes and the rails. The PDK's technology LEF gives Metal1, Metal3 and
Metal5 horizontal at a pitch of 0.42 um and Metal2 and Metal4 vertical at
0.48 um. The macros obstruct Metal1 to Metal4, so over a macro only Metal5 is
free. Global routing takes 65% of the capacity off Metal2, 50% off Metal3 and
15% off Metal4 and Metal5, where the cells' pins crowd the tracks. In run 05 it
ended with 44 gcell edges over the reduced capacity and none over the full
one, and the detailed route with no marker. The signal wire of run 06 is
3.07 m long: 0.54 m on Metal2, 0.96 m on Metal3, 0.67 m on Metal4 and 0.89 m on
Metal5.

Power grid
~~~~~~~~~~

The grid is built from three layers.

.. list-table::
   :header-rows: 1
   :widths: 14 44 12 18 12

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
     - straps over the SRAMs only, crossing every ``VDD!``, ``VDDARRAY!``
       and ``VSS!`` pin of each macro
     - 2.0
     - 30.24
     - horizontal
   * - TopMetal1
     - block supply pins over the full core height, a pair in every gap
       between macros
     - 6.0
     - 37.8, ``VDD`` and ``VSS`` 18.9 apart
     - vertical

The Metal1 rails join the TopMetal1 pins directly, by a via stack at each
crossing, since Metal5 runs along the rails and cannot feed them. Over the
logic, Metal5 carries signals only. Over each SRAM, the macro's Metal4 supply
pins join the Metal5 straps, and the straps join the TopMetal1 pins above. The
Metal5 pitch is below the shortest ``VDD!`` pin of the three SRAMs (38.83 um,
on the class map), so every supply pin is crossed. ``VDD!`` and ``VDDARRAY!``
are connected to ``VDD``. The layout of run 05 has 77 ``VDD`` and 78 ``VSS``
pins. Those west of x = 310 start above the keep-out's halo. The pins cover
30.6% of the die, above the kit's minimum global TopMetal1 density of 25%
(rule TM1.c). That figure is computed from the pins' shapes, not checked by
DRC.

The pin pitch bounds the drop along the Metal1 rails, which is most of the
static drop. With pins every 75.6 um the drop estimated at placement was 6.5%,
so the pitch was halved to 37.8 um. That estimate was made before run 02 and
has no run record. The placement stage estimates the drop at the fast corner
(1.32 V) with the drop analysis's default activity, feeding each net along the
whole length of its pins.

.. list-table::
   :header-rows: 1
   :widths: 22 22 20 18 18

   * - Pin pitch
     - Layout
     - Power estimate
     - ``VDD`` drop
     - ``VSS`` drop
   * - 75.6 um
     - placement, before run 02
     -
     - 6.5%, net not recorded
     -
   * - 37.8 um
     - placement, run 02
     - 47.3 mW
     - 2.21% (29.2 mV)
     - 2.66% (35.1 mV)
   * - 37.8 um
     - placement, run 05
     - 47.7 mW
     - 3.32% (43.8 mV)
     - 2.37% (31.3 mV)

The ``VDD`` estimate of run 05 is above the limit of 3% on each rail. It
stands as a miss until the sign-off's drop analysis measures the layout. That
analysis
runs at the typical corner on the workload's activity and feeds each net only
where the chip's TopMetal2 straps cross the TopMetal1 pins. It did not run in
run 06, because no testbench was configured then, so the drop of the layout is
not yet measured. An earlier hand estimate, which spread the current evenly
over the cells, gave 1.2 mV at a pitch of 150 um and fell far short of the
analysis, so the pitch is set by the analysis.

The feed points are listed in ``signoff/helena_vce.power.toml``, which
``scripts/power_sources`` generates from the routed DEF (``make
power-sources``). The chip's straps are taken 400 um apart for each net, with
``VDD`` straps 100 um and ``VSS`` straps 300 um above the die's bottom edge.
That pitch and those offsets are assumptions of the project until chip
integration gives the straps' places. On the layout of run 05 they give 377
feed points on ``VDD`` and 304 on ``VSS``.

The current below is an estimate from the measured cell counts and the PDK's
typical Liberty views at 106.25 MHz, to be replaced by the power figure of the
sign-off run on the workload.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Part
     - Estimate at 1.2 V, 106.25 MHz
   * - buffer macros, one write and one read a cycle
     - (58.92 + 48.27) pJ x 106.25 MHz = 11.39 mW
   * - descriptor macro, one write and one read a frame, a frame every 15
       cycles at the shortest (SOF, 7 words, EOF and 6 ordered sets)
     - (33.45 + 26.01) pJ / 15 x 106.25 MHz = 0.42 mW
   * - class map, one read a frame
     - 14.19 pJ / 15 x 106.25 MHz = 0.10 mW
   * - clock pins of 6,084 flops, the root gate open
     - 6,084 x 0.0218 pJ x 106.25 MHz = 14.09 mW
   * - clock tree, twice the flops' clock pin load
     - 2 x 6,084 x 2.94 fF x (1.2 V)^2 x 106.25 MHz = 5.47 mW
   * - 25,586 other logic cells, 10% toggling a cycle, 3 fJ internal
       energy (about that of ``sg13g2_nand2_1``) and 10 fF load
     - 25,586 x 0.1 x 10.2 fJ x 106.25 MHz = 2.77 mW
   * - total
     - 34.2 mW, 28.5 mA

The SRAM energies are the ``A_CLK`` internal power entries (write with
``A_MEN`` and ``A_WEN``, read with ``A_MEN`` and ``A_REN``) of the PDK's
``typ_1p20V_25C`` views, and the flop's figures are the ``CLK`` internal power
and capacitance of ``sg13g2_sdfrbp_1`` in ``sg13g2_stdcell_typ_1p20V_25C``.
The toggle rate and net load of the other cells are assumptions of the
estimate.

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
limit of 8 (``default_max_fanout`` of the cell Liberty).

The trees of run 05, measured by ``scripts/clock_skew`` on the sign-off's
extracted parasitics, are below in ns at the slow, typical and fast corners.
Both modes give the same figures, and run 06 repeated them.

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 22 30

   * - Clock
     - Sinks
     - Skew
     - Insertion
     - Farthest port register from the mean
   * - ``core_clk``
     - 5,273, with 19 macro clock pins
     - 0.224, 0.140, 0.100
     - 1.623, 1.018, 0.674
     - -0.102, -0.089, -0.077 (330 registers)
   * - ``rx_clk``
     - 739
     - 0.027, 0.022, 0.018
     - 0.632, 0.414, 0.295
     - +0.007, +0.004, +0.003 (36 registers)
   * - ``reg_clk``
     - 91
     - 0.009, 0.008, 0.009
     - 0.600, 0.394, 0.279
     - -0.005, +0.004, +0.005 (83 registers)

The sign-off's clocks check passed with a ``core_clk`` skew of 0.148 ns by
its own count and a clock slew of at most 53 ps (run 06).

core_clk tree
~~~~~~~~~~~~~

``core_clk`` is one tree from the pin at the north centre. The root gate
(``sg13g2_slgcp_1`` in ``vce_clock_ctrl``) is placed 10 um west of the pin and
20 um into the core, and is the first cell on the port's net. The only other
load of that net is a root buffer (``sg13g2_buf_8``) 10 um east of the pin,
which drives the 135 free-running sinks: the PCS transmit register (36 flops),
the core side of the register handshake (84), the stop controller (13) and
the core reset synchronizer (2). The tree builder leaves the port's net alone
and builds the gated part and the free-running part as two trees, with at most
8 sinks to a cluster and a skew target of 0.15 ns.

The stage then compares the mean arrivals of the two parts at the slow corner
and adds ``sg13g2_buf_2`` delay cells at the free-running root while that part
arrives more than 0.05 ns early. In run 05 the free-running part came out
0.106 ns after the gated leaves, so none was added, and skew and insertion are
judged over both parts together (DR7).

SRAM clock drivers
~~~~~~~~~~~~~~~~~~

Each SRAM has a driver (``sg13g2_buf_8``) placed at its clock pins. The driver
feeds the macro's clock pins directly and its capture flops through one
``sg13g2_buf_8`` leaf for every eight flops, taken in order along the pin
edge and placed at their centre. A buffer macro's 32 capture flops take four
leaves. Capture flops are found by tracing each DOUT through buffers. The
descriptor macro and the class map have no capture flops, so their drivers
feed only the clock pins. The drivers and leaves are kept from changes, and
their nets are left out of the tree builder, which drives each driver's input
as one sink.

The tree builder alone clocked the SRAMs 0.77 to 1.05 ns ahead of their
capture flops, a skew of 1.14 ns. Given the drivers' nets, it buffered them
again so that the macro clock came 0.16 ns after its flops (run 03, CK1). With
the nets left out, each buffer macro's clock arrives ahead of its 32 capture
flops by the time below (run 05), inside the required 0 to 0.3 ns (DR12).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - slow
     - typical
     - fast
   * - macro clock ahead of its capture flops (ns)
     - 0.162 to 0.176
     - 0.100 to 0.111
     - 0.064 to 0.074

The earliest ``core_clk`` sink is a macro clock pin, 0.18 ns ahead of the mean
at the slow corner (run 05), so the macros are clocked about level with the
writer's registers that launch their inputs.

Port registers
~~~~~~~~~~~~~~

Each register on a port path is placed so that its clock arrives within 0.25
ns of the mean arrival of its clock at each corner (DR14). Every functional
output port is driven by its register through buffers alone (see `Scan`_ for
the 20 PCS transmit bits that reset to one). Before the first placement the
placement stage fixes the register of every ``pcs_tx_*``, ``xbar_out_*``,
``xbar_in_ready``, ``stop_ack``, ``link_up``, ``reg_ack``, ``reg_err`` and
``reg_rdata`` port at the free site nearest its pin, 125 registers in all, so
that the long wire lies ahead of the register. The rows are cut around the
macros, so the north registers stand in the channels between the north
macros, under their pins. The floorplan check fails an output port that is
not driven so, and a register more than 120 um from its pin, and prints the
largest distance on each edge. The farthest from the mean clock arrival in
run 05 was the PCS transmit register at the west edge, on the free-running
root, at -0.102 ns (slow corner).

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

From release 1.1, registers that share an enable share a clock gate
(``sg13g2_slgcp_1``), which synthesis puts in place of the enable
multiplexers. The PDK has no flop with an enable pin, so a register that holds
its value otherwise takes a multiplexer on D and is clocked every cycle. In
release 1.0 the flops took 27.2 mW of the 43.8 mW at the bench workload,
almost all of it at their clock pins, and the clock tree 10.9 mW (run 15).

A gate serves three to eight bits of one enable. Eight is the PDK's fanout
limit, so a gate drives its registers with no tree of its own beyond the pair
of inverters that the tree builder puts under it to balance its branch. Sets
of one or two bits keep their multiplexers, because a gate costs about as
much area and clock power as two flops' clock pins (159 bits). A wider enable
is split over several gates, each beside its own registers. Each gate's test
enable is tied to ``scan_en`` at scan insertion, so that every register is
clocked while the chains shift. The root gate keeps its role and its test
enable (``scan_en`` or ``test_mode``).

Some registers stay ungated on purpose. Registers that load from an SRAM's
output (the class map's read data, route and channel, and the descriptor
queue's head descriptors) keep their multiplexers, because behind a gate their
clock would come before the macro's, which must lead its capture flops by 0 to
0.3 ns (DR12). The registers on port paths of the transmit and crossbar
interfaces stay ungated too, so that their clocks stay within 0.25 ns of the
mean arrival (DR14). Registers that load every cycle at full throughput have
no enable to gate: the buffer read capture, the transmit word pipeline, the
front end and the synchronizers. The rx FIFO's storage is
written on ``rx_clk`` by the rx write pointer, whose registers are reset
through the link hold bridge, a crossing on an exception path. Synthesis gives
no gate to an enable behind such a clear, so the storage keeps its
multiplexers. Synthesis also gives no gate to a register whose clear lies on
an exception path, which would have left every reset register ungated: it
times the reset ports as inputs of their clocks, with the same 9.4 ns as the
sign-off's maximum delay, and the sign-off keeps the exception.

The gated bits by unit, in the netlist of run 16, are below. The saving was
not estimated from the enables' activity at the bench workload before the
first layout. The power by unit that was measured before and after is in the
run record of run 16.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16

   * - Unit
     - Flops
     - Gated
     - Gates
   * - slow-drain table (``u_slow_drain``)
     - 1,413
     - 1,276
     - 169
   * - register file and counters (``u_csr``)
     - 1,386
     - 1,344
     - 180
   * - scheduler (``u_scheduler``)
     - 768
     - 634
     - 88
   * - receive FIFO (``u_rx_fifo``)
     - 637
     - 45
     - 7
   * - buffer write (``u_buf_write``)
     - 455
     - 331
     - 51
   * - descriptor queue (``u_desc_queue``)
     - 344
     - 96
     - 16
   * - classifier (``u_classifier``)
     - 205
     - 23
     - 4
   * - link monitor (``u_link_monitor``)
     - 29
     - 4
     - 1
   * - other units
     - 847
     - 0
     - 0
   * - all
     - 6,084
     - 3,753
     - 516

The tree builder balances each gate's branch against the ungated sinks. The
hand-built parts stay as in release 1.0. A capture flop of a buffer macro that
sits behind a gate is left to the tree builder, since the gate stands where a
leaf would. The free-running branch and the branch behind the root gate are
evened at the root from either side, by a delay buffer ahead of the free root
or ahead of the root gate's clock pin, whichever branch comes first. The
roots stand below the north macro row, 400 um under the ``core_clk`` pin,
because the channel between the north macros is full of port registers. The
clock skew script reports the gated and ungated sinks apart and each gate's
enable setup and hold (see *Runs*, run 16).

The RTL of release 1.2 synthesizes to 523 gates with the root gate (516 in
release 1.1): the table above stays that of run 16, and six of the new gates
serve 45 of the 91 ``reg_clk`` flops in the register port. Their enables meet
setup by 2.152 ns and hold by 0.292 ns at worst over all gates (run 22).
The RTL of release 1.3 synthesizes to 517 gates with the root gate, none of
them on ``reg_clk``: synthesis gave the register port's 45 bits no gate (its
log counts 151 bits in small sets without a gate, against 106 in release
1.2), so the 91 ``reg_clk`` flops are ungated and their skew at the slow
corner is 0.111 ns against 0.043 ns. Why synthesis no longer gates them was
not traced. Over the 517 gates the enables meet setup by 2.376 ns at the slow
corner and hold by 0.191 ns at the fast corner (run 29).

rx_clk and reg_clk trees
~~~~~~~~~~~~~~~~~~~~~~~~

The ``rx_clk`` tree starts at the west pin and serves only the west end: the
rx front end, the FIFO's storage and write pointer, the rx reset synchronizer
and the core-to-rx synchronizers (739 flops). The ``reg_clk`` tree starts at
its north pin and serves only the register port (91 flops). Both are built by
the tree builder with the same settings as the ``core_clk`` tree.

Routing rule of the trunks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock trunks and the upper levels of the reset trees are routed on a
non-default rule, ``guarded``, of twice the PDK's width and twice its spacing
on Metal1 to Metal5 (``FLOW_NDR_WIDTH``, ``FLOW_NDR_SPACING``). A coupled edge
on these nets moves every register behind them, and a glitch on a reset net
clears its domain. The clock tree stage gives the rule to each clock net from
the port down to three cells below it (``CTS_NDR_LEVELS``), once the trees and
the delay buffers at the root are in place. For ``core_clk`` these are the
port net, the root gate's output, the free-running root's net and the upper
levels of both trees (9 nets), for ``rx_clk`` and ``reg_clk`` the port net and
the upper levels of the tree (5 and 9 nets). The reset tree stage gives it to
the nets that are listed under `Resets`_. Global and detailed routing follow
the rule, and the layout of run 20 routed without router markers.

The router's repair estimates for every net ahead of a clear or set pin, or
into a macro, how far switching neighbours could move it, as a share of the
supply. It names only the worst net that it cannot mend, and the reset trees
are kept from it, so ``make crosstalk`` reads the figure net by net. It
extracts the routed layout with its couplings, lists every clock and reset
tree net with its wire capacitance, the part coupled to other signal nets and
that share of the net's whole load, and runs the repair in a session that is
never saved, moving each named net's loads aside so that the next call names
the next net. The make target fails where a figure cannot be read. The
coupled share is the move of a net whose driver does not hold it, and the
router's figure, which also weighs the driver and the wire's resistance, is
the one that decides. The two layouts of run 20 compare as below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before the rule
     - With the rule
   * - clock nets, reset tree nets
     - 1,606, 787
     - 1,589, 806
   * - nets that the router names
     - 1
     - 2
   * - worst estimate (share of the supply)
     - 0.63, core reset root
     - 0.73, core reset root
   * - next estimate
     - none
     - 0.70, reg reset first level (``reset_reg_1_3_net``)
   * - largest coupled share, clock nets
     - 0.725
     - 0.674
   * - largest coupled share, reset tree nets
     - 0.562
     - 0.656
   * - nets over a coupled share of 0.5 (clock, reset)
     - 21, 10
     - 17, 9

The rule takes the coupled share of the trunks down (``reg_clk`` root from
0.644 to 0.456), but not the router's estimate of the two nets that it still
names. The core root's net runs 2 mm from the north edge to the two top
buffers, and the reg net 1.6 mm along the register port's read data
registers, which stand at their pins on the north edge. Both lie mostly on
Metal5, where crossing wires of the layer below couple to them whatever the
spacing, and the estimate grows with the wire's resistance. Letting the repair buffer
the upper reset nets cleared the estimate, but the repair then strung 20
buffers ahead of one core flop, and holding the first level's sinks within
150 um of their buffer moved the reg tree's long net up one level and left
three nets named (run 20). Both were taken back. The cure that is left is a
planned repeater on each long upper net, counted as a level of the tree.

On the final layout (run 22) ``make crosstalk`` lists 1,593 clock nets and 806
reset tree nets. The largest coupled share is 0.703, on a ``reg_clk`` leaf
net, and the router names one net, the core reset root, at 0.73 of the
supply. The reg tree's first-level net is no longer named.

The sign-off has no crosstalk check. Its timing reads the extracted
capacitance of every net, couplings included, as capacitance to ground, so it
judges neither the delay that a switching neighbour adds or takes away nor a
glitch on a quiet net. The router's estimate above is the only figure for
either, and no limit of the specification applies to it.

Resets
~~~~~~

Each reset port asserts its domain at once and releases it through a two-flop
synchronizer (``vce_reset_sync``) on its own clock. In shift mode the
synchronizer passes its reset input directly. From release 1.1 each domain's
reset is a planned buffer tree, built in the detail stage ahead of the design
repair (``flow/reset_tree.tcl``). Until then the repair buffered the reset
nets, and the core reset reached ``u_buffer.read_select[7]`` through about
forty buffers in series, 6.92 ns after the clock edge at the slow corner.

The tree starts at the cell output that drives the clear and set pins (the
synchronizer's test-mode multiplexer). The sinks are split by place into
groups of at most eight, the PDK's fanout limit, and each group gets one
buffer at its centre. A group is split further while its load, taken as the
pins plus a star of wires from its centre at the placement's wire capacitance,
is over 0.47 pF, the bound of ``sg13g2_buf_16``, the largest buffer. The
buffers are grouped again in the same way, level by level, and a level is
added while the top buffers' load is over that bound, up to one root beside
the driver. Each buffer is then the smallest ``sg13g2_buf_*`` whose bound, the
load at which its output transition stays within 0.2 ns at the slow corner
(``RESET_TREE_BUFFERS``), holds its placement estimate times 1.25
(``RESET_TREE_ESTIMATE_FACTOR``): on release 1.2's layout the extracted slow
load of the nodes was up to 1.15 times the builder's estimate, and up to 1.36
times on a few nets that the router took round a detour. After legalization a
node over its bound takes the next size, and the stage fails where one is
still over after five rounds. Delay cells stand between the driver and the
root of some domains (see below). The nets of the top three levels, the delay
cells' nets and the driver's net take the routing rule of the trunks
(``RESET_TREE_NDR_LEVELS``). The tree's cells and nets are kept from the later
repairs, so that no chain can grow on it again. The figures below are from the
reset arrival report (``scripts/reset_arrivals``) on the final layout of
release 1.2, run 22 (commit ``1fcb542``), with the sign-off's extracted
parasitics. Arrival is counted from the synchronizer's clock edge to each
clear or set pin.

From release 1.3 the core tree keeps room for the next metal change. For each
spare cluster with a ``core_clk`` flop within 150 um of its centre, its first
level has a node of its own, ``reset_core_1_<cluster>``, which drives the up
to six sinks nearest the centre within 150 um (or the nearest sink alone) and
stands within 150 um of it, so that two of its eight loads are free for a
spare flop. The builder lays the cluster grid as the spare cell stage does,
and takes the flops within 170 um, since later legalization moves them. Such a
node is sized against its bound less two ``RESET_B`` pins (the kit's largest,
``sg13g2_sdfrbp_1``, at the slow corner) and two 200 um wires at the
placement's wire capacitance, and the stage fails where one stands over 200 um
from its cluster's centre or releases before the core budget below at the fast
corner (``RESET_TREE_RESERVE_*``).

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 12 23 23

   * - Domain
     - Sinks
     - Levels
     - Buffers
     - Largest arrival, spread (slow, fast)
     - Least recovery, removal (slow, fast)
   * - core (``u_core_reset``)
     - 5,218
     - 6
     - 760
     - 2.571 / 0.431, 1.156 / 0.208 ns
     - 6.132 / 1.793, 7.814 / 0.773 ns
   * - rx path (``u_rx_frontend.u_path_reset``)
     - 173
     - 3
     - 26 and 1 delay cell
     - 2.020 / 0.055, 0.832 / 0.023 ns
     - 6.789 / 1.868, 8.160 / 0.736 ns
   * - rx (``u_rx_frontend.u_rx_reset``)
     - 4
     - 1
     - 1 and 2 delay cells
     - 1.880 / 0.002, 0.798 / 0.003 ns
     - 6.988 / 1.826, 8.225 / 0.730 ns
   * - reg (``u_reg_reset``)
     - 44
     - 3
     - 10 and 2 delay cells
     - 2.651 / 0.154, 1.098 / 0.068 ns
     - 36.058 / 2.378, 37.804 / 0.942 ns

The load split gave the core tree a sixth level and the reg tree a third. The
sixth level widened the core tree's spread at the slow corner to 0.431 ns,
against 0.214 ns in release 1.1 (run 16). The spread is still well inside the
domain's slack, which is 6.132 ns for recovery and 1.793 ns for removal at
the slow corner and 0.773 ns for removal at the fast corner. The largest node
loads on the extracted layout at the slow corner are 0.294 pF (core root),
0.189 pF (reg, ``reset_reg_1_3``), 0.074 pF (rx path) and 0.029 pF (rx),
against the bound of 0.47 pF that the report then held every node to. Until
release 1.1 one node of the core tree drove 0.49 pF and took ``sg13g2_buf_16``
regardless. The report fails where a sink has no arrival, where a chain is
longer than the tree's levels plus the domain's delay cells plus two, where the
least delay at the fast corner is under the domain's minimum-delay budget
below, and, from release 1.3, where a tree node's extracted slow load is over
its own cell's bound in the builder's table (the delay cells' by the same rule,
``RESET_TREE_DELAY_BOUNDS``). It knows a node kept for a cluster by its name,
and fails where one has more than six loads, keeps less of its bound free on
its extracted slow load than the two pins and wires above, or releases under
the core budget at the fast corner. Its node tables carry each node's slow
load, bound and what is left of it (``slow_load``, ``bound``, ``reserve``). Its
self-test swaps the cell of ``reset_core_1_c5r3`` for ``sg13g2_buf_1`` in a
copy of the final layout, read with the sign-off's extracted parasitics of that
layout, which the copy shares since it moves no wire, and must fail that node
on its bound and its reserve.

A flop whose clock is up to one skew later than the synchronizer's passes
removal at the fast corner when the reset's minimum delay, clock to Q
included, is at least the skew plus removal plus the hold uncertainty. A flop
whose clock is up to one skew earlier passes recovery at the slow corner when
the maximum delay is at most the period less the setup uncertainty, recovery
and skew, which also makes the release reach all flops within one cycle. In
the PDK's cell Liberty the removal of ``sg13g2_sdfrbp_1`` is at most 0.032 ns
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

The budgets are met with delay cells (``sg13g2_dlygate4sd3_1``, about 0.27 ns
at the fast corner and 0.7 ns at the slow one) between the synchronizer's
output and the tree's root, set by domain in ``RESET_TREE_ROOT_DELAY_reg``,
``_path`` and ``_rx``. The least delays of release 1.1's trees were under the
budgets in the reg, rx path and rx domains while removal was met, and the
budgets were kept, since the skew of the synchronizer's clock against its
sinks is a margin that the trees do not measure. Each delay cell costs its
slow-corner delay of recovery slack, which is over 6 ns in every domain. The
least delay at the fast corner, from the synchronizer's clock edge, is below
for the first build of this release's netlist without the cells and for the
final layout (run 22).

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 20 24

   * - Domain
     - Budget
     - Without delay cells
     - Run 22
     - Delay cells
   * - core
     - 0.68 ns
     - 0.704 ns
     - 0.790 ns
     - none
   * - rx path
     - 0.58 ns
     - 0.469 ns
     - 0.696 ns
     - 1
   * - rx
     - 0.58 ns
     - 0.228 ns
     - 0.683 ns
     - 2
   * - reg
     - 0.88 ns
     - 0.377 ns
     - 0.895 ns
     - 2

From release 1.3 the reg domain has three delay cells. With the nodes sized
against their own bounds and the estimate factor, its tree is faster, and
with two cells its least delay at the fast corner was 0.881 ns against its
budget of 0.88 ns (the reset arrival report on a layout of commit ``5dc6c0b``
at four layout threads, with the sign-off's extracted parasitics).

Recovery and removal were met on every asynchronously reset flop at every
corner (run 06, run 16 with the planned trees, run 20, and run 22 with the
tables above). On the final layout of release 1.3 (run 29) the reset arrival
report found every node within its own cell's bound, the nearest
``reset_core_1_9`` (``sg13g2_buf_4``) at 0.087 pF, 76% of its 0.115 pF; 32
kept nodes, the least free share 0.095 pF at ``reset_core_1_c7r2`` against
the reserve of 0.0796 pF and the least fast release 0.880 ns; and least
delays at the fast corner of 0.882 ns (core), 0.693 ns (rx path), 0.739 ns
(rx) and 1.214 ns (reg) against the budgets above. Its self-test failed the
copy with ``reset_core_1_c5r3`` downsized, at 163% of its bound.

Two groups of flops have no reset: the FIFO's storage, and the read data and
error flag that the core side holds for the register port's acknowledge. Each
holds data for another domain, and a reset there could change an entry or an
acknowledge while the other side takes it (RC1, RC2).

Timing budgets
--------------

All budgets are at the slow corner with the 5% derate on cells and nets,
except where the fast corner is named.

Buffer read path
~~~~~~~~~~~~~~~~

The buffer macro's DOUT is captured by a register beside its pin edge, and the
8:1 mux takes the next cycle. The plan left

   9.411 - 0.3 - 1.05 x 7.548 - 0.352 = 0.83 ns

for the wire from DOUT to the capture flop and for clock variation on the
part of the local subtree that the macro and its flops do not have in common.
Here 7.548 ns is the largest clock to DOUT at a clock slew of 8 ps and 0.352
ns is the setup of ``sg13g2_sdfrbp_1`` at 18.6 ps slews (fall, slow corner).

In the routed layout the worst setup path of the whole block is such a DOUT
path, from buffer macro N4 into ``u_buffer.capture_data[127]`` (run 06). The
macro's clock arrives at 1.391 ns with a slew of 0.154 ns, DOUT follows
7.853 ns later with the derate, the capture flop's clock arrives at 1.414 ns
in the early case, its setup is 0.323 ns, and the common part of the two clock
paths returns 0.132 ns of pessimism. The slack is

   9.411 - 0.3 - 7.853 - 0.323 + (1.414 - 1.391) + 0.132 = 1.09 ns

(1.089 ns in the sign-off's report), against the planned margin of 0.83 ns.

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
0.119 ns at the fast one (``sg13g2_sdfrbp_1``, light load). With no wire, an
``A_DIN`` bit would miss by 1.09 - 0.27 = 0.82 ns at the slow corner and
0.44 - 0.12 = 0.32 ns at the fast one, which two ``sg13g2_dlygate4sd3_1``
cover (0.538 to 0.570 ns at the slow corner, 0.240 to 0.244 ns at the fast
one). On that basis the plan counted 600 hold buffers, 1.14 cells for each of
the 527 inputs that switch.

The layout needs far fewer. The macros are clocked about level with the
writer's registers (see `SRAM clock drivers`_), and the write bus wires along
the spine are long, so most inputs meet hold on their wire alone. The layout
of run 05 holds 295 hold cells: 86 added after the clock trees, 51 on the
global routes and 158 by the ECO stage on extracted wires. Of these, 167 lie
only on paths into 95 SRAM input bits of the buffer and descriptor macros, and
the rest serve register paths. Hold is met at both corners with no waiver,
+0.099 ns at the fast corner and +0.359 ns at the slow one (run 06).

At the largest clock slew in the tables the requirement rises to 1.201 ns
(``A_DIN``) and 1.380 ns (``A_ADDR``) at the slow corner, so the driver beside
the clock pins keeps the macro clock's slew small (0.154 ns at ``B_CLK`` of
N4, run 06).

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
   * - ``xbar_*`` outputs, ``stop_ack``, ``link_up``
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
   * - ``test_mode``, ``scan_en``
     - ``core_clk``
     - 1.9 ns in (func), 18 ns in (shift)
     - held by case analysis in each mode
     -
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 1.9 ns (func), 18 ns (shift)
     - in shift on ``core_clk``, 40 - 0.3 - 18 - 0.25 - 0.352 = 21.10 ns in
       and 40 - 0.3 - 18 - 0.25 = 21.45 ns out
     - wire to and from the chain's end flops

The specification leaves the ports' drivers and loads, and the budgets of the
ports below, to the implementation. They are set as follows, in the
constraints and in the sign-off configuration alike.

- Every input is driven by ``sg13g2_buf_4``. The neighbouring blocks are
  standard cells of this kit, and a drive of 4 is within the sign-off's
  ceiling of drive 8.
- Every output drives 20 fF. That covers the ``sg13g2_buf_4`` input of the
  receiving block (3.5 fF at the slow corner, 4.0 fF at the fast one) and
  about 16 fF of chip wire, some 95 um at 0.17 fF/um. A longer wire at chip
  level is timed there.
- ``stop_ack`` and ``link_up`` are registered outputs on ``core_clk``, read by
  the chip's port logic near the crossbar, so they take the crossbar's 4.9 ns.
- ``stop_req`` and the three reset ports are asynchronous and have no input
  delay. Each is bounded by ``set_max_delay 9.4 -ignore_clock_latency`` from
  the port, and its hold is a false path, since it enters a two-flop
  synchronizer or asserts a reset at once.
- ``test_mode`` and ``scan_en`` are static and held by case analysis in each
  mode, so their budget serves only to constrain every port: 1.9 ns in func
  (20% of the period) and 18 ns in shift.
- ``scan_in`` and ``scan_out`` are timed on the clock of their chain (chains 0
  to 5 ``core_clk``, chain 6 ``rx_clk``, chain 7 ``reg_clk``), with 18 ns in
  shift like the register port, and 1.9 ns in func, where they carry nothing.
- The minimum outside delay is 0 on all ports.

With a minimum delay of 0, an input path needs at least 0.05 + 0.25 = 0.30 ns
beyond the register's hold, and an output path needs at least 0.30 ns from its
register's clock, so that the output does not change before 0.05 ns after the
mean arrival. The port buffers and the hold repair give that. Every port path
met its budget at every corner in both modes, and the sign-off's check of
constrained endpoints passed with the four asynchronous inputs timed by
``set_max_delay`` alone (run 06).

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
       settles within 9.4 ns is stable when it is read. The storage has no
       reset, so an rx reset never changes a word that the read side takes
       in the cycle before its hold (RC1).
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
       passed its synchronizer. A request that falls while the core executes
       was cut short by a reg reset. The core completes that access without
       raising the acknowledge, so a new request is taken only when the core
       is idle again.
   * - core to reg
     - acknowledge, core available, read data held
     - The read data are held until ``reg_req`` falls and are sampled only
       after the acknowledge has passed its synchronizer on ``reg_clk``, at
       least 40 ns later. They have no reset, so a core reset never changes
       them under that capture (RC2).
   * - outside to each domain
     - ``stop_req`` (core free-running), the three reset ports
     - Asynchronous inputs into two-flop synchronizers. The bound counts from
       the port.

The sign-off's crossings check passed in run 06, judging the design's
structure alone. Gray coding, pulse widths and the stability of the held data
are left to the testbench.

Cycle budgets
-------------

The budgets below are design targets. Each is checked by the named run of the
testbench, and where the run prints a figure, the largest value seen counts.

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
     - frame start, first read address registered
     - ``vce_scheduler``
   * - 15
     - read address at the macro's B port
     - ``vce_scheduler``
   * - 16
     - DOUT captured beside the macro
     - ``vce_buffer``
   * - 17
     - 8:1 read mux into the crossbar output register
     - ``vce_buffer``, ``vce_scheduler``
   * - 18
     - first word offered
     - ``vce_scheduler``

The phase of ``rx_clk`` against ``core_clk`` and a late resolution of the
pointer synchronizer can delay the FIFO read by one cycle, so the target is
cycle 19 at the latest, one cycle inside the limit. The latency run, 24
isolated frames of the shortest, the longest and random lengths on all eight
channels with a random ``rx_clk`` phase, measured 18 cycles.

Credit return
~~~~~~~~~~~~~

From the cycle in which the last word's read address is at the macro to the
cycle in which the VC_RDY is in the PCS transmit register, transmit idle,
limit 6.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Cycle
     - Step
     - Unit
   * - 0
     - last word's read address at the macro, return owed on the credit
       channel (``ret_read``)
     - ``vce_scheduler``
   * - 1
     - owed counter, VC_RDY selected
     - ``vce_tx``
   * - 2
     - PCS transmit register holds the VC_RDY
     - ``vce_tx``

The plan's target was cycle 3, and the RTL reaches cycle 2, since the return
is registered together with the read address.

The testbench times the interval itself. The buffer macros are simulated with
the project's own model, which has the kit model's function at the pins and
notes every read with its time, instance and address. The latency run takes
the edge of the last port B read of the frame's last buffer word, so cycle 0
is the cycle before that edge, and counts to the cycle in which the neighbor
model takes the VC_RDY from ``pcs_tx_data``. Its regions are placed so that
frames end in all eight macros, both rows, and the run fails when a channel or
a macro goes untimed, when transmit is not idle, or when a return takes more
than 6 cycles. The bench's latency run on the RTL measured 2 cycles on every
channel over 24 frames.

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
51 core cycles). The stop_restart run holds 100 events under traffic in both directions,
with transmit frames up to the longest, since a transmit frame in progress
also holds the grant. It makes 15 stops (4 with ``rx_clk`` lost while
stopped, 3 after ``rx_clk`` was lost inside a frame), 15 losses of ``rx_clk``
inside a frame (8 as a truncated pulse) and 70 stops of ``reg_clk``, and takes
about 45,000 of the 50,000 cycles allowed.

Each stop and loss ends in a link reset. The neighbor model then holds the
link reset exchange short of the active state, so that no frame moves and no
VC_RDY counts, and the testbench reads ``TX_CREDIT_NOW`` and ``OCCUPANCY``
of all eight channels. Every transmit credit must equal ``TX_CREDIT`` and
every region must be empty, so that its ``REGION_CREDIT`` buffers are free.
Owed returns cleared by the reset are checked without registers, because a
VC_RDY left over would lift the neighbor's credit above ``REGION_CREDIT``
before any frame of the new link could be returned. The 16 reads cost about
700 cycles for each link reset, which is why the run has fewer stops and
losses of ``rx_clk`` than stops of ``reg_clk``. A frame cut short by a loss of
``rx_clk`` must leave the crossbar with ``xbar_out_abort``, if it leaves at
all. A queued frame that has not started on the crossbar is discarded by the
link reset and never leaves.

The stop_restart run on the RTL measured a longest acknowledge of 545 cycles,
with 33 link resets seen at the pins in the 30 events that reset the link, 30
credit checks, and 18 frames cut short, of which 17 left ended as aborted and
1 was discarded before it left.

Throughput
~~~~~~~~~~

Each direction carries one word a cycle. The workload run measures, over a
steady window of 14,000 cycles, the frame words carried against the words that
a full-rate link carries with minimum gaps and the primitives that the reverse
direction needs. It measured 100.00% received and 99.99% transmitted, against
the sign-off goals of at least 99.5%.

Receive FIFO
~~~~~~~~~~~~

The front end writes at most one FIFO entry for each received word, and the
read side takes one entry in each core cycle. With ``rx_clk`` 200 ppm faster
than ``core_clk``, the most that the tolerances allow, the FIFO gains one
entry in 5,000 words, so it must meet a word without an entry about once in
5,000 words. Such words are a repeated IDLE, a VC_RDY within a run and a
primitive sequence before its recognition or after it.

A frame and its gap give at least two. The gap holds at least six ordered sets.
VC_RDY received in a row make one entry with a 4-bit count for each channel,
and a VC_RDY leaves IDLE recognized, so only the first IDLE after the EOF and
the first VC_RDY of each run make entries. In six ordered sets, at most three
runs of VC_RDY and one IDLE make entries. A gap of about 40 owed VC_RDY and one
IDLE makes three or four. The longest frame and its gap take 543 words, so the
FIFO drains at each gap long before it could gain an entry, and it stays within
the synchronizer's depth.

A word can give two entries: a cut and the word's own entry, or the end of a
VC_RDY run and the word's own entry. The second waits in a pending register
until a word without an entry. A cut that finds the frame's last data word
still pending writes it with the cut as one entry of type 7, and the FIFO read
side leaves the next cycle free, in which the classifier closes the frame. A
SOF still pending takes the cut as a flag.

Where the FIFO fills all the same, the write side decides on the occupancy it
sees, with the read pointer a synchronizer behind. A data word that finds fewer
than two entries free is dropped and sets a flag, which the frame's EOF carries
(bit 3), so the classifier closes the frame bad with EOFa and a format error.
Dropping data words leaves the last entry to the other words, so these are
lost only on a link far outside its rules. The first entry written after such
a loss is replaced by a cut with bit 0 set. The classifier counts it
as a format error, and the port monitor starts a link reset in the active
state, which reloads the credits that a lost VC_RDY or SOF would have held.

Scan
----

Scan uses the kit's scan flops. The floorplan stage swaps each plain flop of
the netlist (``sg13g2_dfrbpq_1`` and ``_2``) for its scan twin
(``sg13g2_sdfrbpq_1`` and ``_2``) after it has placed the macros and pins, with
``scan_en`` on every scan enable.

The kit's only flop with a set pin, the set-and-clear scan flop
``sg13g2_sdfbbp_1``, is barred (*IHP SG13G2 standard cell library release
notes*, revisions 0.1.2 and 0.1.3: obsolete, not recommended, its layout not
reworked with the other cells; its Liberty marks it ``dont_use``). The flow's
settings list it in ``FLOW_BARRED_CELLS``, synthesis never maps it, and every
stage that writes a netlist fails where one holds a barred cell. A register
that resets to one is therefore a clear flop that stores its complement, from
synthesis on, so that no register changes phase after synthesis.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Register kind
     - Bits
     - Built as
   * - output port register
     - 20
     - ``sg13g2_dfrbp_1`` storing the complement, its ``Q_N`` driving the pin
       through buffers only. Synthesis stores the complement in
       ``sg13g2_dfrbpq_1`` followed by an inverter, since that cell has no
       ``Q_N``; the synthesis step turns each such register into
       ``sg13g2_dfrbp_1``, moves the pin's net to ``Q_N``, removes the
       inverter and logs the count before it writes the netlist. These are the
       20 one bits of the PCS transmit word, whose reset value is NOS, so the
       pin's register stays within its 0.25 ns clock window and its 120 um
       distance with no gate between.
   * - internal register
     - 126
     - ``sg13g2_dfrbpq_1`` storing the complement; the logic that reads it
       takes the inversion, as synthesis built it.
   * - synchronizer stage
     - 0
     - none resets to one: every synchronizer and reset synchronizer stage
       clears to 0.
   * - scan chain position
     - 146
     - each stands in its chain like any other flop. ``SCD`` to ``Q`` does not
       invert, so the chain shifts the stored value, the complement; an output
       port register passes its chain on from ``Q`` while ``Q_N`` drives the
       pin.

The scan stage swaps and stitches and changes no register's phase. It stops
where a functional output is not driven from a register's ``Q`` or ``Q_N``
through buffers only, naming the port, and its self-test fails on copies with
an inverter between ``Q`` and the pin and between ``Q_N`` and the pin. After
the finish stage the register check (``make register-check``, *Register
check*) compares every register of the synthesized and the final netlists
(cell kind, clear or set, the output that drives each functional load), and
the GDS is merged only once it passes. The chains
are stitched
after the first global placement. The flops of each clock are ordered along
bands 60 um high across the die, in alternating directions, and the order is
cut into chains of equal length, so that no chain mixes clocks and none needs
a lockup latch. The stages of a synchronizer stay together in one chain, so no
chain ends on a first stage. Each chain's end passes an ``sg13g2_and2_1`` with
``test_mode`` before its ``scan_out`` pin, so ``scan_out`` is 0 in functional
mode. The root gate takes its test enable from ``scan_en`` or ``test_mode``,
every clock gate from synthesis takes ``scan_en``, and each reset synchronizer
passes its reset input in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chain
     - Clock
     - Flops
   * - 0 to 5
     - ``core_clk``
     - 876, 876, 875, 876, 876, 875
   * - 6
     - ``rx_clk``
     - 739
   * - 7
     - ``reg_clk``
     - 91
   * - all
     -
     - 6,084

The scan shift simulation traced and shifted every chain on the final netlist
with no error and no unknown value (run 06). On the final netlist of release
1.4 (run 32) chains 0 to 5 hold 876 flops each, chain 6 739 and chain 7 91,
6,086 in all with the flag ``u_csr.link_lost`` and the 146 registers that
store their complement, and every pattern came out intact; the register check
found every register with the cell kind, clear or set and output of its
synthesized netlist. Equivalence with the RTL is
checked with ``scan_en`` at 0, so the chains themselves are covered only by
that simulation.

Spare cells and metal-only changes
----------------------------------

From release 1.2 the base layers are meant to stay final, so that a later
fix needs new metal masks only. The layout therefore carries spare cells with
their inputs tied, decoupling cells in the free sites, and a metal revision
whose four bits each come from a tie cell with a tie cell of the other value
beside it. A metal-only change reconnects these cells and routes the touched
nets, and adds, removes, moves or resizes no instance.

Spare mix
~~~~~~~~~

The spares are grouped in clusters. Every cluster holds one base kit, and the
clusters that serve most logic hold extra kits as well. From release 1.3 the
counts follow what the metal-only change of release 1.2.1 (``STATUS`` bit 6)
took from its cluster ``c5r3``: one flop, two ``nand2_1``, three ``inv_1``, one
``a21o_1`` and one ``o21ai_1``. That cluster held three extra kits and still
had only the base kit's one ``a21o_1``, which the change used up, and the 29
clusters of release 1.2 with the base kit alone had no ``o21ai_1`` and one
``inv_1``. The
base kit therefore holds the whole of that change, so that any cluster can take
a fix of its size, and the cells that it did not need are fewer.

.. list-table::
   :header-rows: 1
   :widths: 20 9 9 62

   * - Cell
     - Base kit
     - Extra kit
     - Use in a late fix, and the reason for the count
   * - ``sg13g2_nand2_1``
     - 2
     - 1
     - a qualifying term, a missing condition in a decode; the change of
       release 1.2.1 used two, in its clear term
   * - ``sg13g2_nor2_1``
     - 1
     - 1
     - the same with active-low terms; unused by that change, one kept for
       the other polarity
   * - ``sg13g2_inv_1``
     - 3
     - 1
     - a wrong polarity, or a NAND or NOR turned into AND or OR; that change
       used three
   * - ``sg13g2_mux2_1``
     - 1
     -
     - a hold or select term ahead of a register, a bypass; unused by that
       change, one a cluster
   * - ``sg13g2_a21o_1``
     - 1
     - 1
     - an extra set or load term (AND-OR); that change used one and its
       cluster had no other, so each extra kit now adds one
   * - ``sg13g2_o21ai_1``
     - 1
     - 1
     - an extra clear term (OR-AND, inverted); that change used one, from an
       extra kit, so the base kit now has one
   * - ``sg13g2_xor2_1``
     -
     - 1
     - a parity or compare bit, a conditional inversion; unused by that
       change, in the extra kits only
   * - ``sg13g2_buf_8``
     -
     - 1
     - a long wire from a spare to a far load; that change needed none, so
       in the extra kits only
   * - ``sg13g2_sdfrbp_1``
     - 1
     - 1
     - a state bit, a pipeline stage or a sticky flag, with asynchronous
       clear; that change used one
   * - cells
     - 10
     - 8
     -

Most fixes of a state machine need one state bit and a few gates around it,
so every kit has a flop. The flop is the kit's scan flop with clear, the same
cell as the design's own registers, so that a spare register can join a reset
tree.

Count and sharing
~~~~~~~~~~~~~~~~~

The spares are about 2% of the 25,509 logic cells of release 1.1, 510 cells
(``SPARE_CELLS``), tie cells not counted. Each cluster takes a base kit, and
the rest, ``(510 - 10 N) / 8`` extra kits for N clusters, rounded down (8 kits
for 44 clusters, 504 spares in all), is
shared out in proportion to the logic cells of each cluster's tile by the
largest remainder. A cluster's tile is the part of the standard-cell area that
lies nearer to it than to any other cluster. Its logic cells are counted on
the placed design when the spares are inserted, all cells except buffers,
inverters of the trees, tie cells and fill. This gives the units' regions
spares in proportion to their cells without naming a unit: the slow-drain
table and the register file, which fill the middle of the spine, get most of
the extra kits, and the pockets beside the macros get a base kit only.

Place
~~~~~

The clusters stand on a square grid of 330 um pitch (``SPARE_PITCH``) laid
centred over the core, 9 columns by 6 rows. A grid point that falls on a
macro, its halo or the keep-out is moved to the nearest point of a row, so
that the channels between the north macros, the pocket east of the keep-out
and the spine's west and east ends each get a cluster. A moved point that
lands within half a pitch of another cluster is dropped. Of the 54 grid
points, 37 lie on rows and 7 are moved: three into the pocket east of the
keep-out, and two into each row of channels between the macros, where the
third channel of each row already holds a grid point. The other 10 are
dropped, which leaves 44 clusters.

The cells of a cluster are laid out around its point in rows of about 40 um,
each tie beside the pin that it feeds, and the detailed placement legalizes
them there. Their places are then fixed, so that no later stage moves them.
The largest distance, along x and y, from any point of the standard-cell
area to the nearest cluster must be at most 340 um (``SPARE_DISTANCE``). The
standard-cell area is the core's rows, which leave out the macros with their
halos and the keep-out.

Inputs, outputs and ties
~~~~~~~~~~~~~~~~~~~~~~~~

Each input of a spare has its own tie cell in the cluster (``sg13g2_tielo``,
``sg13g2_tiehi`` for the clear pin), so that a change lifts one input by
moving one connection and leaves the other inputs tied. Outputs are left
open. The spares are inserted after the tie cells of the design have been
split per load, so that merging never sees them, and the combinational spares
and every spare tie are marked ``dont_touch``, so that no repair resizes,
buffers or removes them.

Spare flops
~~~~~~~~~~~

The clock pin of a spare flop is tied low in its cluster, its clear pin is
tied high (inactive), and ``D``, ``SCD`` and ``SCE`` are tied low. A change
that uses the flop moves its clock pin to a leaf of the wanted clock tree and
its clear pin to a node of that domain's reset tree. The distance from each
cluster to the nearest leaf buffer of ``core_clk``, ``rx_clk`` and ``reg_clk``
is measured on the layout and given in the results below.

Room for a later change
~~~~~~~~~~~~~~~~~~~~~~~

A spare flop needs a clock leaf and a reset node with free loads near its
cluster, and the tree builders place leaves and nodes only over sinks: the
clusters in the pockets east of the keep-out, in the macro channels and at the
rx end have no ``core_clk`` flop near them. Distances are Manhattan, from the
cluster's point as the spare plan gives it. A cluster is bounded when a
``core_clk`` flop (a sink of its tree, gated or not, spares apart) lies within
150 um of its point (``SPARE_BOUND_REACH``). Each bounded cluster needs an
ungated ``core_clk`` leaf behind the root gate (a leaf buffer led up to
``u_clock_ctrl.u_root_gate.u_cell`` by buffers alone, which the metal-only
stage's ``clock`` edit takes) within 150 um (``SPARE_LEAF_REACH``) with at
least two free loads under the kit's fanout limit of 8, so at most six loads
(``SPARE_FREE_LOADS``), and a core reset node within 200 um
(``SPARE_NODE_REACH``) with two free loads, its extracted slow load plus its
reserve within its cell's bound and its least fast-corner delay within the core
budget. The other clusters are listed with their distances.

The clock tree stage gives each bounded cluster two placeholder sinks, flops
of the spare flop's cell at the cluster's point on the net behind the root
gate, so that the tree builder clusters, places and sizes a leaf with the load
that it will carry; they are removed after the build. The builder often puts
them on a leaf far from the cluster, beside its branch, or on two leaves. A
cluster then left without a leaf within reach (less 10 um for legalization) is
mended after the build. Where a leaf of the tree with room stands at most
80 um beyond that (``CTS_SPARE_NUDGE``), the leaf moves toward the cluster's
point until it is 5 um inside, a leaf once only. Otherwise the stage adds a sibling of the leaf
of the cluster's nearest flop on an ungated leaf, port registers apart, of the
same cell on the same parent net where that net has room, a quarter of the way
from that flop to the cluster's point, and the flop moves onto it. Where no
such flop lies within reach, the sibling goes with no load a quarter of the
way from the cluster's point to the nearest such leaf. A sibling adds its
input and a wire to its parent net, which delays that net's other leaves, so
the move comes first. The reset node is the reset tree builder's part.

``scripts/spare_cells`` lists for each cluster its distance to the nearest
``core_clk`` flop and whether it is bounded, its nearest qualifying leaf and
node with their distances and loads and how many of each lie within reach,
and, with no bound, the nearest ``reg_clk`` and ``rx_clk`` leaves led from
their ports by buffers alone and the nearest nodes of the other reset domains
with free loads. It reads the nodes from the reset arrival report's node table
by column name (``slow_load``, ``bound`` and ``reserve`` among them) and fails
where a column is missing. It fails a bounded cluster without its leaf or its
node. Its self-test takes one bounded cluster (``CHECK_SPARES_ROOM_CLUSTER``)
and fills every qualifying leaf within its reach to the fanout limit in a DEF
copy, and raises the slow load of every qualifying node within its reach past
its bound in a node table copy; each copy must fail on that cluster. Taking one
leaf or node alone would pass wherever a cluster has several in reach.

The spare flops stand outside the scan chains. A flop with a dead clock in a
chain would stop the shift at that flop and break every pattern behind it.
The chains are stitched as in release 1.1, and the spare flops do not enter
them. The scan shift check counts the spare flops apart, by their prefix, and
fails if one of them has a clock that is not tied or if any other scan flop is
on no chain.

The tree builder was seen on another kit to stop on a ``dont_touch`` flop
(ODB-0370). Here the clock pin of a spare flop is on a tie net, which no tree
reaches, and the tree builder ran through with the spare flops marked, so
they keep ``dont_touch`` like the other spares (``SPARE_FLOP_DONT_TOUCH``).

Revision ties
~~~~~~~~~~~~~

The four tie cells of the metal revision
(``u_csr.g_metal_revision[b].u_bit.g_low.u_cell``, ``sg13g2_tielo`` for
revision 0) are marked ``dont_touch`` before the flow splits and merges tie
cells, so that each keeps its own net to its AND input. Each gets a partner of
the other value (``spare_revision_<b>_tiehi``) placed beside it, with its
output open and ``dont_touch``. A change of bit b moves the AND input from
the revision tie's net to the partner's output.

Names
~~~~~

Spares are named ``spare_<cluster>_<cell>_<n>`` and their ties
``spare_<cluster>_tie_<cell>_<n>_<pin>``, where ``<cluster>`` is ``c<column>r<row>``
of the grid point, ``<cell>`` the cell name without the ``sg13g2_`` prefix and
``<n>`` counts the cells of that kind in the cluster from 0, base kit first
(until release 1.2.1 it was the kit, which held one cell of each kind). The
revision partners are ``spare_revision_<b>_tiehi`` (or
``_tielo`` where the bit's parameter is 1).

Decoupling fill
~~~~~~~~~~~~~~~

The free sites take ``sg13g2_decap_8`` and ``sg13g2_decap_4`` wherever they
fit, and fill cells in the rest (``sg13g2_fill_2`` and ``sg13g2_fill_1``,
since the wider fill cells would be taken ahead of the decaps). The decaps are
placed with the fill before detailed routing, since decaps placed after
routing broke the PDK's Metal1 spacing rule M1.b on another block. The repairs
on the routed layout move decaps aside where they insert a cell and fill the
gaps again, decaps included. The decaps that they place are taken out after
the repairs and their gaps get fill cells only (``ECO_FILL_CELLS``), so every
decap of the final layout was there before the detailed route.

How the checks see them
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - What it sees
   * - equivalence
     - spares drive no output, so their cones are unobservable, and the
       spare flops are registers with no load and a constant clock
   * - LVS
     - every spare and tie is a device group of the netlist, with open
       outputs as single-pin nets
   * - electrical
     - tie nets have one load each, outputs carry no load
   * - gate-level runs
     - spare outputs never switch. A spare flop's clock is tied low and its
       clear tied high (inactive), so it never takes a reset value. It stays
       unknown in four-state simulation and drives nothing.
   * - power
     - leakage of the spares, ties and decaps only
   * - scan
     - spare flops are off the chains and counted apart by the scan shift
       check

Results
~~~~~~~

The figures below are from the final layout of release 1.2, run 22 (``make
signoff`` with ``--record`` from a clean checkout of commit ``1fcb542``), with
``scripts/spare_cells`` (``make spare-cells``) and the sign-off's groups.
Release 1.3's figures are in section "Release 1.3: the fold-in and new base
layers".
``doc/images/helena_vce_spares.png`` marks the clusters and the revision ties
on that layout (``make spares-picture``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Plan
     - Run 22
   * - spare cells
     - about 510
     - 508, 1.99% of 25,509 (1.86% of the layout's 27,309 logic cells): 70
       each of ``nand2_1``, ``nor2_1``, ``inv_1``, ``mux2_1`` and
       ``sdfrbp_1``, 44 each of ``a21o_1``, ``xor2_1`` and ``buf_8``, 26
       ``o21ai_1``
   * - clusters
     - 44
     - 44: 29 with the base kit, 7 with one extra kit, 5 with two, 3 with
       three
   * - spare tie cells
     - one a spare input
     - 1,252, and 4 revision partners
   * - largest distance to a cluster
     - at most 340 um
     - 329.2 um, in the spine midway between ``c2r3``, ``c3r3``, ``c2r4``
       and ``c3r4``
   * - farthest spare cell from its cluster's point
     - at most 80 um
     - 47.2 um
   * - spares changed after the detail stage
     - none
     - none, every one ``dont_touch`` and fixed in the final stage
   * - decaps
     -
     - 166,188 ``sg13g2_decap_8`` and 6,959 ``sg13g2_decap_4``, 173,147 in
       all, 8.14 nF
   * - fill cells
     -
     - 15,793
   * - leakage of the decaps
     -
     - 0.134 mW, from the typical Liberty
   * - power at the workload
     - at most 28.0 mW
     - 26.36 mW
   * - setup, hold (flow's extracted timing)
     - met
     - +1.058 ns, +0.137 ns
   * - setup, hold (sign-off, all modes and corners)
     - met
     - +1.054 ns, +0.107 ns
   * - static drop, ``VDD`` and ``VSS``
     - at most 3%
     - 0.047% (0.56 mV), 0.020% (0.24 mV)

The capacitance of a decap is its gate oxide capacitance. The PDK's Liberty
marks the decaps (``is_decap_cell``) but gives no capacitance, so it is
derived from the cell's transistors in the PDK's CDL netlist
(``sg13g2_decap_8``: an NMOS of 0.84/1 um and a PMOS of 2/1 um) and the
oxide of the low-voltage MOS model cards (``toxo`` 2.24 nm for NMOS and
1.97 nm for PMOS, relative permittivity 3.9), 15.4 and 17.5 fF/um2. That
gives 48.0 fF for ``sg13g2_decap_8`` and 24.0 fF for ``sg13g2_decap_4``. It is
an upper bound, since the depletion of the channel and the gate is left out.
The drop analysis is static, so the decaps only add their leakage to it, and
their effect on the dynamic drop is not judged by the sign-off.

The standard-cell area of run 22, from the PDK's Liberty areas, is below. It
counts logic, clock, tie and spare cells, with decap and fill apart.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - Cells
     - Area (um2)
   * - logic, without buffers, ties and clock cells
     - 27,309
     - 582,422
   * - buffers and delay cells
     - 4,830
     - 41,279
   * - clock trees and clock gates
     - 1,590
     - 36,402
   * - tie cells of the design
     - 2,396
     - 17,389
   * - antenna diodes
     - 10
     - 54
   * - spare cells
     - 508
     - 9,965
   * - spare tie cells and revision partners
     - 1,256
     - 9,116
   * - standard-cell area, limit 720,480
     - 37,899
     - 696,628 (696,463 by the sign-off's placement group)
   * - decaps, apart
     - 173,147
     - 2,161,226
   * - fill, apart
     - 15,793
     - 42,646

The distance from each cluster to the nearest leaf buffer of each clock tree
(the buffer that drives flop clock pins) is below, along x and y. A spare flop
is best taken from a cluster near the leaves of its domain: ``rx_clk`` serves
only the west end and ``reg_clk`` only the register port under the north
macros, so most clusters are far from their leaves. Places in this table and
the next are given from the core's southwest corner, which lies at
(10.08, 11.34) um in the layout's coordinates.

   =======  ======  ================  ========  ======  =======
   Cluster  Spares  Centre (um)       core_clk  rx_clk  reg_clk
   =======  ======  ================  ========  ======  =======
   c0r0          8  (318.2, 89.8)          737    1297     2569
   c0r1          8  (320.4, 292.7)         536    1092     2364
   c0r2          8  (148.5, 751.7)          95     805     2076
   c0r3          8  (148.5, 1080.6)        182     476     1748
   c0r4          8  (148.5, 1409.4)         73     683     1419
   c1r0          8  (478.7, 90.2)          630    1137     2408
   c1r1          8  (478.8, 294.9)         425     932     2203
   c1r2          8  (478.7, 751.7)          39     475     1746
   c1r3          8  (478.7, 1080.6)        353     146     1417
   c1r4          8  (478.7, 1409.4)         24     352     1089
   c2r0          8  (732.8, 90.1)          400     973     2154
   c2r1          8  (808.5, 422.9)          24     565     1745
   c2r2          8  (808.5, 751.7)         221     236     1416
   c2r3         20  (808.0, 1080.0)        308      19     1089
   c2r4          8  (808.5, 1409.4)         28     222      759
   c2r5          8  (732.8, 1742.0)        393     574      803
   c3r1          8  (1138.7, 422.9)        109     607     1415
   c3r2         14  (1137.8, 750.7)         30     279     1088
   c3r3         20  (1139.4, 1079.9)        47      43      757
   c3r4          8  (1138.7, 1409.4)       106     239      429
   c4r0          8  (1468.5, 90.2)         411    1270     1418
   c4r1          8  (1468.5, 422.9)        111     937     1085
   c4r2         20  (1467.9, 750.6)         26     609      758
   c4r3         26  (1468.8, 1080.1)        32     373      428
   c4r4         14  (1467.7, 1408.5)        45     567      100
   c4r5          8  (1468.5, 1742.1)       310     901       74
   c5r1          8  (1798.8, 422.9)         86    1267     1368
   c5r2         20  (1798.9, 751.3)         38     939     1040
   c5r3         26  (1799.8, 1079.8)        38     704      710
   c5r4         20  (1798.3, 1408.7)        39     898      383
   c6r0          8  (2206.0, 89.8)         396    2008     1358
   c6r1          8  (2128.5, 422.9)         19    1597     1038
   c6r2         14  (2128.0, 749.6)         34    1270      712
   c6r3         26  (2129.4, 1079.6)        37    1033      381
   c6r4         14  (2127.5, 1409.2)        16    1227       53
   c6r5          8  (2206.0, 1741.7)       322    1638       42
   c7r1          8  (2458.7, 422.9)         17    1927     1251
   c7r2         14  (2458.0, 750.8)         29    1599      922
   c7r3         14  (2458.0, 1079.7)        80    1362      593
   c7r4          8  (2458.7, 1409.4)        80    1559      264
   c8r1          8  (2788.5, 422.9)         71    2257     1581
   c8r2         14  (2787.7, 750.7)         26    1929     1252
   c8r3          8  (2788.5, 1080.6)       290    1693      923
   c8r4          8  (2788.5, 1409.4)        34    1889      594
   =======  ======  ================  ========  ======  =======

The revision ties and their partners stand as below (cell centres). The
partner of bit 1 stands beside the tie of bit 2, because the two revision ties
are neighbours.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Bit
     - Revision tie (``sg13g2_tielo``)
     - Partner (``sg13g2_tiehi``)
   * - 0
     - (1880.6, 909.1)
     - (1882.6, 909.1), ``spare_revision_0_tiehi``
   * - 1
     - (1633.4, 1011.1)
     - (1637.3, 1011.1), ``spare_revision_1_tiehi``
   * - 2
     - (1635.4, 1011.1)
     - (1639.2, 1011.1), ``spare_revision_2_tiehi``
   * - 3
     - (1830.2, 901.5)
     - (1832.2, 901.5), ``spare_revision_3_tiehi``

Without these marks the tie splitting of the detail stage replaced the four
revision ties under new names, and the design repair then left bits 1 and 2
on one tie cell, so the marks are set ahead of both.

The project's checks that ``make signoff`` runs after the sign-off passed on
the layout of run 22: the scan shift check, with the 6,085 flops of the design
on the eight chains (876, 876, 876, 876, 876 and 875 on ``core_clk``, 739 and
91) and the 70 spare flops counted apart, the four-state reset check, the
reset arrival report, the clock skew script (``core_clk`` skew 0.291 ns at
the slow corner) and the spare cell script. The sign-off's size group counts
the synthesized netlist, 25,533 logic cells of 62,000, so the spares and
decaps, which the layout adds, do not enter it. The sign-off of run 22 ended
in SIGNOFF PASS, with every group below passed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Group
     - Result with the spares, ties and decaps in, run 22
   * - slack, clocks, electrical, power, ir
     - passed, figures in the first table
   * - drc
     - 0 markers of the PDK's 862 rules, M1.b included (density not checked)
   * - lvs
     - 12 of 12 items passed
   * - equiv, rtl
     - passed, with the spare flops and their open outputs in the final
       netlist
   * - gatesim
     - 24 of 24 runs passed, with the testbench that reads ``REVISION``
   * - structure, placement, routing, antenna, size, mutants, faults
     - passed

The flow's own equivalence check proves the placed netlist, which is written
before the spares are inserted, so it does not see them.

Release 1.2.1: the loss-of-sync flag in metal
---------------------------------------------

Release 1.2.1 adds ``STATUS`` bit 6, ``link_lost`` (*Helena-VCE interface*,
section "Registers"), as a change in metal only on the release 1.2 layout.
Its RTL and testbench changes are patches in ``eco/`` (``link_lost.patch``
and ``link_lost.bench.patch``) that ``make`` applies to a copy, so the frozen
design's RTL, testbench and scripts stay as they are and ``make`` still
rebuilds the release 1.2 database. The change itself is the change file
``eco/link_lost.edits``, which the metal-only stage
(``flow/metal_eco.tcl``) makes on the rebuilt routed database. The build
fails unless the rebuilt final DEF has the digest of run 22's
(``eco/release_1_2.def.sha256``).

The flag is one register. It loads ``counter_event[23]``, the registered
``LOSS_OF_SYNC`` event that increments the counter, or holds, unless the
access sequence is in its act state with ``at_status`` set and no decode
error, which is the cycle in which the core completes a ``STATUS`` read. The
read data's bit 6 takes ``at_status`` and the flag. In gates:

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Spare
     - Cell
     - Function
   * - ``spare_c5r3_sdfrbp_1_0``
     - ``sdfrbp_1``
     - the flag, clocked from ``core_clk`` leaf ``clknet_leaf_203__00739_``
       (after the root gate, no register clock gate) and cleared from core
       reset node ``reset_core_1_244``
   * - ``spare_c5r3_nand2_1_0``
     - ``nand2_1``
     - NOT (act state AND NOT ``plan_error``), from the decode's existing
       nets
   * - ``spare_c5r3_inv_1_0``
     - ``inv_1``
     - act state AND NOT ``plan_error``
   * - ``spare_c5r3_nand2_1_1``
     - ``nand2_1``
     - NOT clear, with ``at_status``
   * - ``spare_c5r3_a21o_1_0``
     - ``a21o_1``
     - next flag: flag AND NOT clear, OR the loss event
   * - ``spare_c5r3_inv_1_1``
     - ``inv_1``
     - NOT ``at_status``
   * - ``spare_c5r3_inv_1_2``
     - ``inv_1``
     - NOT of the OR of read terms that feeds bit 6 of the read mux
   * - ``spare_c5r3_o21ai_1_1``
     - ``o21ai_1``
     - that OR, with ``at_status`` AND flag added, in place of the old net
   * - ``spare_revision_0_tiehi``
     - ``tiehi``
     - takes the loads of revision bit 0, metal revision 1

Cluster ``c5r3`` was chosen from the spare cell report's list of, for each
cluster, the nearest free ``core_clk`` leaf after the root gate and the
nearest core reset node with a free load and its least fast-corner delay
within the core budget of 0.68 ns. It stands beside the register file's
access decode (``at_status``, the access state and ``plan_error`` lie 30 to
120 um away), its nearest such leaf is 57.8 um away with 4 loads, and its
nearest such node, ``reset_core_1_244``, is 200 um away with 7 loads and a
least fast delay of 0.917 ns. The loss event comes about 460 um from the
west, and the read term's net, which ran 344 um between its gates east of the
cluster, now goes to the cluster and back, about 380 um each way. Both stay
within the electrical limits and leave setup slack on their paths, so no
``buf_8`` is used. The flag's flop stays outside the scan chains,
since its scan pins are tied and the chains are part of the base layers.
Scan therefore no longer covers the flag's flop, the eight spares of the
change or the connection of revision bit 0.

The stage's change file names each connection by its kind, and the stage
checks each kind before it changes anything:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Line
     - Checks
   * - ``tap INPUT DRIVER``
     - a spare input, not a clock, clear or set pin, onto the net of a
       design output that reaches no port and drives no clock, clear or set
       pin
   * - ``drive LOAD OUTPUT``
     - a design input, not a clock, clear or set pin, onto a spare or tie
       output
   * - ``clock CLOCK LEAF``
     - a spare flop's clock onto a clock tree buffer whose net drives flop
       clock pins and that leads up to a root gate or clock port with no
       register clock gate between
   * - ``clear CLEAR NODE DOMAIN``
     - a spare flop's clear onto a node of the named reset tree
   * - ``move LOAD TO``, ``move_loads FROM TO``
     - as in the trial: a spare or tie input onto any output, the loads of a
       tie or spare output onto another
   * - every line
     - each net that a line loads drives at most 8 pins after the whole
       change; no instance is added, removed, moved, resized or swapped

The stage destroys the wires of the touched nets only, routes them again
and lists every other net whose wires the router changed, with its length
before and after. It writes the slow and fast SPEF and times setup at the
slow corner and hold at the fast one on them.

The figures below are from run 27 (``make signoff`` with ``--record`` from a
clean checkout of ``1dc9e58``, at the default thread count), against release
1.2's run 22.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 22, release 1.2
     - Run 27, release 1.2.1
   * - base layout's final DEF
     - sha256 ``8db7a002...``
     - the same, rebuilt
   * - instances added, removed, moved, resized
     -
     - none (226,849 as in the base)
   * - nets touched, nets rerouted beyond them
     -
     - 34, 1 (``net6055``, 54.2 um before and after)
   * - masks to remake
     -
     - Metal2 to Metal5, Via1 to Via4
   * - setup, hold (sign-off, all modes and corners)
     - +1.054 ns, +0.107 ns
     - +1.054 ns, +0.107 ns
   * - the flag's data input, hold at the fast corner
     -
     - +0.226 ns (own timing session, sign-off parasitics)
   * - the flag's clear, recovery and removal (slow, fast)
     -
     - recovery 6.142, 7.855 ns; removal 2.316, 0.948 ns
   * - the flag's clock arrival against the ``core_clk`` mean (slow)
     -
     - 1.653 ns, 0.006 ns below the mean, ungated
   * - ``core_clk`` skew and insertion (slow)
     - 0.291 ns, 1.818 ns
     - 0.291 ns, 1.818 ns
   * - power at the workload
     - 26.36 mW
     - 26.36 mW
   * - static drop, ``VDD`` and ``VSS``
     - 0.047%, 0.020%
     - 0.047%, 0.020%
   * - spare cells left
     - 508
     - 500 (18 in ``c5r3``)
   * - crosstalk estimate, nets named
     - 1, ``reset_core_root_net`` at 0.73
     - the same, none newly named

Release 1.3: the fold-in and new base layers
--------------------------------------------

Release 1.3 is a revision of every mask. It takes the metal change of
release 1.2.1 into the RTL and fixes in the base layers what releases 1.2 and
1.2.1 had to leave, with the outline, pins, pin order, macro places and
limits of release 1.2. The decisions below each name the finding that caused
them; the rows of the review table (*Helena-VCE design review*, RV10 to RV16,
DR21 to DR25 and IN1 to IN4) name their tests.

The fold-in
~~~~~~~~~~~

The RTL carries ``STATUS`` bit 6, ``link_lost``, as release 1.2.1's RTL
patch had it, and ``REVISION`` reads ``00001300``, base revision 13 and metal
revision 0; the metal revision keeps its four tie cells and their partners.
The bench takes in release 1.2.1's bench patch: its eight directed cases, bit
6 judged on every successful ``STATUS`` read, the stop and restart poller's
included, and ``REVISION`` expected from the design's revision defines.

``make fold-in`` proves the fold-in with the equivalence tool. The reference
is release 1.2.1's patched RTL, taken from its release commit ``cb82ce8``
with its own patch and synthesized once, so that it depends on no file of
the head. The new RTL with its revision constants at 12 and 1 must prove
equal to it, and two controls must fail: the new RTL at 13 and 0, which may
differ only at the ``REVISION`` bits of ``reg_rdata``, and the new RTL at 12
and 1 without the flag's clear term, which must differ at ``reg_rdata[6]``.
Where the tool cannot decide the second control within its budget, the
bench runs on that RTL instead and must fail at bit 6. A control at 13 and 0
alone would also fail with wrong flag logic, hence the second (DR23). In run
29 the proof took 12 s, the first control failed at ``reg_rdata[0]``, and the
second was undecided after 715 s, so the bench ran on it and failed at bit 6
(``STATUS`` bit 6 read 1 with no loss of sync counted since the last read).

Registers in their final phase from synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.2.1 synthesis stored the registers that reset to one as the
complement in clear flops, and the scan stage turned the 20 output port
registers among them into set-and-clear flops under the same name, so the
sign-off's ``equiv`` had to pair registers of opposite phase; in a loaded
whole run it reported them different (record 24). Synthesis now maps all 146
registers that reset to one to ``sg13g2_sdfbbp_1`` storing their own value,
the scan stage only stitches and stops on an output register that stores the
complement, and the register check compares every register of the
synthesized and final netlists after the finish stage (section "Scan",
*Register check*). The block's own configuration passes ``equiv`` with no
reference of its own.

Room for the next metal change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2.1 found 87 ``core_clk`` leaves and 19 core reset nodes with a
free load left for 44 clusters; its flag's node stood 200 um from its
cluster, and the cluster ran out of ``a21o_1``. The base kit now holds that
whole change (section "Spare mix"), the clock tree stage builds each bounded
cluster's leaf with two placeholder sinks and mends a cluster left without
one, and the reset tree builder keeps a core node for each such cluster
(sections "Room for a later change" and "Resets"). The bound is for the
clusters with a ``core_clk`` flop within 150 um, since the trees place leaves
and nodes only over sinks: 15 clusters of run 22 lay over 150 um from any
leaf (DR21).

On the final layout of release 1.3 the clock tree stage found 31 of the 44
clusters bounded, moved five leaves toward their clusters (by 24.1 to
74.8 um) and added two sibling leaves, ``clkbuf_spare_c2r4`` and
``clkbuf_spare_c6r4``, each beside a macro's capture flops. Four leaves that
the placeholders had drawn away from port registers went back over their own
flops, by 7.2 to 15.3 um; on an earlier layout the leaf of ``link_up`` had
stood 350 um from it, +0.284 ns from the mean arrival (IN2). The reset tree
builder kept 32 nodes, one more than the bounded clusters, since it takes
the flops within 170 um (cluster ``c0r3``, whose nearest ``core_clk`` flop
lies 160.6 um away). The spare cell report found each of the 31 bounded
clusters with both its leaf and its node, and failed its two fault cases on
cluster ``c3r2``.

Reset tree nodes within their own bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flag's node ``reset_core_1_244``, a ``buf_2``, drove 0.078 pF at the slow
corner after the change of release 1.2.1, over the 0.059 pF that the builder
allows that cell, and the reset arrival report passed it against the largest
buffer's 0.47 pF. The builder now sizes each node so that its estimate times
1.25 lies within its own cell's bound, a kept node against its bound less
the reserve of two ``RESET_B`` pins and two 200 um wires, and the report
judges each node's extracted slow load against its own cell's bound and each
kept node's reserve (section "Resets", DR25). Sized so, the reg tree became
faster: with two delay cells its least delay at the fast corner was 0.881 ns
against its budget of 0.88 ns, so it has three. The
reg root of ``sg13g2_buf_16`` with its wire took the delay cell ahead of it
over that cell's bound (0.028 pF against 0.027 pF); a delay cell has no
larger size, so a ``sg13g2_buf_4`` now drives each root behind its delay
cells (IN3).

Crosstalk judged by circuit simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's estimate named ``reset_core_root_net`` at 0.73 of the supply in
release 1.2, six attempts of one kind did not clear it, and the estimate moved
by 0.07 between nearly equal layouts (record 20). Whether a glitch resets a flop depends
on the driver holding the net, the neighbours' slews and alignment and the
buffers below, which the estimate does not weigh. ``make glitch`` simulates
each net that the router names and the most coupled clock and reset tree
nets of each domain with the kit's transistor models, from the extracted net
with its coupling capacitances through the tree's buffers to the most
sensitive flop, at the slow and the fast corner, and ``make glitch-selftest``
must see a flop flip on a bad input fixed in the script (*Crosstalk glitches
by circuit simulation*, DR22).

Self-tests as given, congestion and the tree buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan shift self-test failed in its default invocation, since its default
placed netlist held no spares, and the views self-test was not run in
release 1.2.1. The checks now default to the final netlist, and ``make
signoff`` runs both self-tests with the others.

In run 29 ``make signoff`` ended in failure although the sign-off command
passed and every own check on the layout passed: the power breakdown's
self-test cuts the power table at 6,000,000 bytes and expects the script to
stop on a missing instance, but the cut fell inside a line, and the script
stopped on that unparsed line instead (``line 74767 does not parse``). The
self-tests of the scan shift, the four-state reset check and the buffer SRAM
model passed before it. The make call stopped there, so the self-tests of
the spare cells, the register check, the scan phase, the reset arrivals, the
base layers, the clock skew, the crosstalk report, the views and the glitch
simulation did not run in run 29. The views self-test failed all five of its
faulty sets on the working build of the same commit. This is a fault of the
self-test's input, not of the layout, and it stays open until a run passes.

Release 1.2 grew the global route's edges over the adjusted capacity from 10
to 41. They lay on gcell columns under the via stacks of the ``TopMetal1``
stripes, where the repairs, trees and spares had taken the placement to 0.62
to 0.71 of the sites at the 90th percentile. The placement's target density
is 0.55 (0.62 before), and an input port whose net a repair ties to logic
gets a buffer beside the port again in the route stage, so that every input
port drives its buffer alone.

The clock tree builder takes buffers only (``CTS_BUFFERS``): with the
synthesis that keeps each register's phase it built the core tree of
inverters at one thread count, and the metal-only stage's ``clock`` edit
takes buffer leaves only (IN1).

The metal-only stage on the new base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal-only stage's self-test named cells of release 1.2's layout. Its
ten refused changes are now picked from the base layout by role
(``scripts/metal_eco_faults.py``), and ``make metal-eco-ready``, which ``make
signoff`` runs, makes the trial revision change (``REVISION`` ``00001301``)
on the new base with its proof, its control and the check of the base
layers. The ``clear`` edit and the spare cell report take the kept nodes by
their names, ``reset_core_1_c<column>r<row>`` (IN4). Release 1.2.1's change
files apply to release 1.2's base only and are no longer on the head; release
1.2.1 is rebuilt from its release commit ``cb82ce8`` with ``make signoff``.

Results
~~~~~~~

The figures of release 1.3 are from run 29 (``make signoff`` with
``--record`` from a clean checkout of commit ``ef91b59``, at the default
thread count): the sign-off command's groups, the proofs and the metal-only
stage that ``make signoff`` runs beside it, the logs of its flow, and the
project's own checks that it ran on the layout. Release 1.2.1's figures are
from run 27 and release 1.2's from run 22, as the release notes give them,
or from run 28, which rebuilt both of their layouts byte for byte, where the
row names run 28.

.. list-table::
   :header-rows: 1
   :widths: 26 12 22 20 20

   * - Figure
     - Limit
     - Release 1.3, run 29
     - Release 1.2.1, run 27
     - Release 1.2, run 22
   * - setup slack, all modes and corners
     - >= 0
     - +1.017 ns
     - +1.054 ns
     - +1.054 ns
   * - hold slack, all modes and corners
     - >= 0
     - +0.074 ns (fast)
     - +0.107 ns
     - +0.107 ns
   * - clock-gating setup (slow) and hold (fast)
     - >= 0
     - 2.376, 0.191 ns, 517 gates, none on ``reg_clk``
     - 2.153, 0.292 ns, 523 gates
     - 2.152, 0.292 ns, 523 gates
   * - recovery (slow, fast) and removal (slow, fast), worst of both modes
     - >= 0
     - 5.919, 7.732; 1.711, 0.688 ns
     - 6.022, 7.814; 1.793, 0.730 ns
     - 6.022, 7.814; 1.793, 0.730 ns
   * - core reset: largest arrival and spread (slow), least delay (fast)
     - budget 0.68 ns
     - 2.834, 0.362; 0.882 ns
     - 2.571, 0.431; 0.790 ns (run 28)
     - 2.571, 0.431; 0.790 ns
   * - reset tree node nearest its own cell's bound (slow)
     - the cell's bound
     - ``reset_core_1_9`` (``buf_4``), 0.087 of 0.115 pF
     - ``reset_core_1_244`` (``buf_2``), 0.078 of 0.059 pF, over
     - every node held to 0.47 pF only
   * - ``core_clk`` skew and insertion (slow), project script
     - 0.6, 3.0 ns
     - 0.248, 1.777 ns
     - 0.291, 1.818 ns
     - 0.291, 1.818 ns
   * - ``rx_clk`` skew and insertion (slow)
     - 0.5, 2.7 ns
     - 0.021, 0.873 ns
     - 0.021, 0.827 ns
     - 0.021, 0.827 ns
   * - ``reg_clk`` skew (slow)
     - 0.8 ns
     - 0.111 ns
     - 0.043 ns
     - 0.043 ns
   * - port registers from the mean clock arrival, every corner
     - 0.25 ns
     - 0.120 ns
     - 0.121 ns
     - 0.121 ns
   * - power at the bench workload
     - <= 28.0 mW
     - 26.56 mW
     - 26.36 mW
     - 26.36 mW
   * - static drop per rail, ``VDD`` and ``VSS``, at the chip's straps
     - 3%
     - 0.039%, 0.015%
     - 0.047%, 0.020%
     - 0.047%, 0.020%
   * - DRC, LVS, antennas
     - none
     - none: 0 markers of the kit's 862 rules (density not checked), LVS
       12 of 12 items, 0 antenna faults
     - none
     - none
   * - flow's drop estimate at the ``TopMetal1`` pins alone, ``VDD`` and
       ``VSS`` (detail stage, fast corner)
     - estimate
     - 2.71%, 2.31%
     - 2.03%, 3.31% (run 28)
     - 2.03%, 3.31%
   * - global route edges over the adjusted capacity: route stage, after
       its repair, ECO stage
     - 
     - 26, 25, 24
     - 38, 42, 41 (run 28, release 1.2's layout)
     - 38, 42, 41 (run 28)
   * - placement target density
     - 
     - 0.55
     - 0.62
     - 0.62
   * - registers that change phase after synthesis
     - none
     - none (register check); 146 set-and-clear flops from synthesis
     - 20 output port registers, turned by the scan stage
     - 20, the same
   * - sign-off ``equiv`` of the block's own configuration, alone
     - passes, no point unproved
     - passed, 6 of 6 items in 32 s, no point unproved; no pending row
     - pending row ``helena_vce:equiv`` (failed in the loaded run 24)
     - the same row
   * - fold-in proof against release 1.2.1's patched RTL (``make fold-in``)
     - proved, both controls fail
     - equal in 12 s; 13 and 0 differs at ``reg_rdata[0]``; without the
       clear term undecided within its budget (715 s), and the bench fails
       at bit 6
     - 
     - 
   * - router's crosstalk estimate on tree nets, of the supply
     - 
     - 3 nets: ``reset_reg_1_3_net`` 0.67, ``reset_core_root_net`` 0.66,
       ``reset_reg_root_net`` 0.64
     - 1, ``reset_core_root_net`` 0.73
     - 1, ``reset_core_root_net`` 0.73
   * - glitch simulation of tree nets, slow and fast corners
     - every flop keeps its state
     - 40 cases, 14 nets, every flop keeps its state
     - not run
     - not run
   * - spare cells, largest distance from the standard-cell area
     - about 2%, 340 um
     - 504 in 44 clusters, none used, 329.1 um
     - 500 left, 9 cells used
     - 508 in 44 clusters, 329.2 um
   * - bounded clusters with a free leaf within 150 um and a free core
       reset node within 200 um
     - every one
     - 31 of 31 (13 clusters unbounded); 236 leaves and 45 nodes with two
       free loads, 32 nodes kept
     - not judged; 87 leaves and 19 nodes with one free load
     - not judged
   * - decaps
     - 
     - 173,197, 8.12 nF, 0.134 mW
     - as release 1.2
     - 173,147, 8.14 nF, 0.134 mW
   * - standard-cell area, decap and fill apart (spare cell report)
     - <= 720,480 um2
     - 696,947 um2
     - 696,628 um2
     - 696,628 um2
   * - logic cells without buffers and ties, synthesized
     - about 31,000
     - 25,444
     - 25,465 (patched RTL)
     - 25,533
   * - flops on the scan chains, spare flops apart
     - every flop
     - 6,086 (876 on each of chains 0 to 5, 739, 91); 52 spare flops
     - 6,085; the flag's spare flop off the chains
     - 6,085; 70 spare flops
   * - ``REVISION``
     - 
     - ``00001300``
     - ``00001201``
     - ``00001200``
   * - masks new against the release before
     - 
     - every mask
     - Metal2 to Metal5, Via1 to Via4
     - every mask
   * - trial revision change on the release's own base
     - base layers kept
     - base layers kept; masks Metal2, Via1, Via2, Metal3; proved, the
       base fails at ``reg_rdata[0]``
     - 
     - made on run 22's layout
   * - sign-off verdict, with the project's own checks
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks passed, the command in 66 minutes; own
       checks on the layout passed, but ``make signoff`` failed on the power
       breakdown's self-test, and nine self-tests after it did not run; with
       the self-test mended, runs 30 and 31 (``--release``), side by side,
       SIGNOFF PASS with every own check and self-test passed
     - SIGNOFF PASS, 67 minutes
     - SIGNOFF PASS, 56 minutes

Release 1.4: no obsolete cell
-----------------------------

Release 1.4 is a revision of every mask. It takes the kit's set-and-clear
scan flop ``sg13g2_sdfbbp_1`` out of the block and gives the register port
its clock gates back, with the function of release 1.3, ``REVISION`` at
``00001400`` and the outline, pins, pin order, macro places, grid and limits
unchanged. The rows DR31 to DR35 and RV17 to RV20 of the review table
(*Helena-VCE design review*) name the tests.

No barred cell
~~~~~~~~~~~~~~

The kit's standard cell release notes (revisions 0.1.2 and 0.1.3) call
``sg13g2_sdfbbp_1`` obsolete and not recommended, and its Liberty marks it
``dont_use``. Releases 1.0 to 1.2.1 used it for the 20 output port registers
that reset to one, and release 1.3 for all 146 registers that reset to one.
From release 1.4 the flow's settings list it as a barred cell
(``FLOW_BARRED_CELLS``): synthesis never maps it, the spare kits and the
metal-only stage's edits hold none, and synthesis, placement, the detail,
clock tree, route and finish stages, the GDS merge's input, the metal-only
stage and the views each fail where a netlist or DEF that they write holds
one (``scripts/barred_cells``, with a self-test on a netlist and a DEF with
``u_tx.pcs_word[10]`` turned back into it). Section "Scan" gives how each
kind of register that resets to one is now built. The scan stage only
stitches; its port check is structural, and the floorplan check takes an
output from ``Q`` or ``Q_N`` through buffers only and measures the 120 um
for both (DR31, DR33). The timing-driven placement had put pairs of
inverters on ``link_up`` and ``xbar_in_ready``; it now leaves the port
registers' output nets to the detail stage's port buffers, and the port
check runs again on the finish stage's netlist before the GDS merge.

The register check compares every register of the synthesized and final
netlists as before. The scan stage joins an output port register's ``Q`` to
the next flop's scan input, and timing repair puts buffers or delay cells on
that path; they are no functional load (RV18). The self-tests of the scan
stage and the register check build their bad copies from a port register
moved from ``Q_N`` to ``Q`` behind an inverter, from ``Q_N`` into an inverter,
and from the register turned back into the barred cell (DR34).

The fold-in proof reads the base and metal revision of the RTL, so that it
rewrites 14 and 0 to release 1.2.1's 12 and 1 (DR35). In run 32 the new RTL
proved equal in 11 s, the RTL at 14 and 0 failed at ``reg_rdata[0]`` (one of
bits 0, 9 and 10 in which the two revisions differ), and the control without
the flag's clear term was undecided within its budget (779 s), so the bench
ran on it and failed at bit 6.

The register port's clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's synthesis gave the register port's request registers
(``req_we``, ``req_addr`` and ``req_wdata``, 45 bits) no clock gate, so every
``reg_clk`` flop ran ungated. Synthesis of release 1.2.1's RTL gives them six
gates, whose enable is the ``reg_req`` term of their load condition; the
rest of the condition (``PORT_CHECK`` and the two synchronized levels) stays
a multiplexer. The loss follows from any register read at ``STATUS`` bit 6:
with ``link_lost`` read there, synthesis at a least set of three bits counts
the 45 bits among its small sets, and with the flag unread, read at bit 31,
or with bit 6 taken from an existing register, the gates stay. Synthesis
gives no reason per set in its log. At a least set of two bits
(``SYNTH_CLOCK_GATE_MIN_BITS``) the same six gates come back, and one more
gate takes the two bits of ``u_tx.eof_code_next``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4, run 32
     - Release 1.3, run 29
   * - clock gates from synthesis (SEQ-011): gates, bits, keeping a
       multiplexer, bits in small sets
     - 523, 3,809, 45, 104
     - 516, 3,762, 0, 151
   * - clock gates in the layout, ``core_clk`` (root gate included),
       ``reg_clk``, ``rx_clk``
     - 518, 6, 0
     - 517, 0, 0
   * - ``reg_clk`` skew and insertion (slow)
     - 0.038, 0.924 ns
     - 0.111, 0.970 ns
   * - power at the bench workload
     - 26.84 mW
     - 26.56 mW
   * - flops of the register port and the reg reset, with their gates
     - 0.29 mW (the "other units" of the power breakdown)
     - 0.33 mW

The six gates save about 0.04 mW at the workload, since ``reg_clk`` runs at
40 ns. The total rose by 0.28 mW with the clock tree and its gates (8.79 mW
against 8.52 mW), whose ``core_clk`` insertion grew from 1.777 to 2.116 ns on
the new placement (section "The core_clk tree of release 1.4"). The ``reg_clk``
registers that stay ungated are the register port's outputs (``reg_rdata``,
``reg_ack``, ``reg_err``), whose clock must stay within 0.25 ns of the mean
arrival like every output port register's and whose load condition is built
of the state and the synchronized levels alone, and the state, ``req_level``
and the synchronizer and reset synchronizer stages, which load in every
cycle.

The core_clk tree of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's ``core_clk`` tree is later than release 1.3's at every sink, not
at a few. Its mean arrival at the slow corner is 0.274 ns later, by about the
same amount in every part of the die, and the tree builder built it over the
same 5,337 sinks with one more cell between the pin and most flops, fewer
buffers and fuller leaves. The figures below are from the tree builder's log,
the clock skew script's arrivals at the slow corner and the spare cell report
of runs 29 and 32, and from a walk of each final layout's tree. The arrivals
by level are from that walk, on the finish stage's extraction and without
the sign-off's derates. The clock tree's power rose by 0.27 mW with 5.8% more
wire and 44 fewer buffers. The share of the wire was not measured.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4, run 32
     - Release 1.3, run 29
   * - ``core_clk`` mean arrival, skew and insertion (slow)
     - 1.877, 0.331, 2.116 ns
     - 1.603, 0.248, 1.777 ns
   * - tree builder: buffers, leaf buffers, levels, wire
     - 890, 794, 9, 163,688 um
     - 934, 865, 7, 154,756 um
   * - tree builder's latency, earliest to latest sink
     - 1.691 to 1.905 ns
     - 1.469 to 1.730 ns
   * - clock tree and its gates at the bench workload
     - 8.79 mW
     - 8.52 mW
   * - cells from the pin to most flops
     - 8 (4,954 of 5,275 sinks)
     - 7 (5,124)
   * - root gate's output wire, and the mean arrival at its output
     - 65 um, 0.623 ns
     - 10 um, 0.563 ns
   * - buffers at the fourth cell below the pin, with their mean wire
     - 4, 1,400 um
     - 14, 550 um
   * - mean arrival at the output of the cells that drive the flops
     - 1.942 ns (eighth cell)
     - 1.672 ns (seventh cell)
   * - ungated leaves behind the root gate: all, at most six loads, eight
       loads
     - 205, 39, 149
     - 279, 236, 34
   * - leaves in reach of the 31 bounded clusters, and clusters with one
     - 36, 26
     - 97, 16
   * - leaves moved and added by the tree stage for the clusters
     - 10, 7
     - 5, 2
   * - latest leaf
     - ``clkbuf_leaf_175__00739_``, 4 flops over 117 x 420 um, 2.116 ns
     - the leaf under the gate of ``u_csr.wrr_weight``, 8 flops over 61 x
       64 um, 1.777 ns

The tree builder chooses its topology from the places of the sinks, and
release 1.4 placed them differently. The tree stage's settings are release
1.3's, and its script differs only in the shared tracing procedures, with
which it gives run 29's tree stage again byte for byte. The placement
density (0.55) and seed (1) are unchanged. The new netlist (clear flops in
place of the barred cell, the ``Q_N`` port registers, seven new gates, six of
them on ``reg_clk``) and the port register nets left alone in
the timing-driven placement each move the global placement. The placement,
detail and tree stages were run again at two threads from the power grid
database of each run, at seed 1 and at other seeds. At seed 1 they gave the
tree stage's layout of run 29 and of run 32 again, byte for byte, so each
row below differs from its run in the setting named alone. The figures are
the tree builder's latency and the ungated leaves behind the root gate with
at most six loads, counted as the spare cell report counts them.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 20 16

   * - Placement
     - Seed
     - Levels
     - Builder latency
     - Qualifying leaves
   * - release 1.3's netlist, run 29's database
     - 1
     - 7
     - 1.469 to 1.730 ns
     - 236
   * -
     - 2
     - 9
     - 1.572 to 1.830 ns
     - 174
   * -
     - 3
     - 9
     - 1.587 to 1.826 ns
     - 226
   * -
     - 4
     - 9
     - 1.519 to 1.752 ns
     - 265
   * -
     - 5
     - 8
     - 1.491 to 1.727 ns
     - 124
   * - release 1.4's netlist, run 32's database
     - 1
     - 9
     - 1.691 to 1.905 ns
     - 39
   * -
     - 2
     - 8
     - 1.575 to 1.810 ns
     - 256
   * -
     - 3
     - 9
     - 1.461 to 1.774 ns
     - 75
   * -
     - 5
     - 7
     - 1.481 to 1.745 ns
     - 228
   * -
     - 6
     - 7
     - 1.472 to 1.696 ns
     - 224
   * - release 1.4's netlist, port register nets not held in placement
     - 1
     - 8
     - 1.640 to 1.850 ns
     - 197

At seed 4 on release 1.4's netlist the reset tree builder stopped
(``reset_core_3_1`` over the bound of ``sg13g2_buf_16``), so that seed has no
tree. Over the other seeds the latest sink lies between 1.727 and 1.830 ns on
release 1.3's netlist and between 1.696 and 1.905 ns on release 1.4's, and the
qualifying leaves number 124 to 265 and 39 to 256. Run 32's placement gives
the latest tree and the fewest qualifying leaves of the eleven. The growth is
the tree builder's answer to that one placement, not the effect of one change
of release 1.4. Release 1.3's netlist at seeds 2 and 3 gives trees 0.1 ns
later than run 29's, and release 1.4's at seeds 5 and 6 trees as early as run
29's. With the port register nets not held in the timing-driven placement,
release 1.4's tree comes 0.055 ns earlier and keeps 197 qualifying leaves, a
move within the spread of the seeds. The shares of the new gates and the
``Q_N`` registers were not isolated, since that needs a new synthesis. The
reruns stop at the tree stage, so no insertion or skew after routing was
measured for them. The clock gate that the least set of two bits adds on
``core_clk`` (``u_tx.eof_code_next``) drives its two flops directly and is not
among the latest sinks. The hold buffers are not a cause, because the tree
builder's latency had grown before any hold repair. Runs 32 and 29 insert 590
and 499 of them (85, 52 and 453 against 76, 82 and 341 in the tree, route and
ECO stages).

One leaf adds the tail. The tree builder put the placeholders of clusters
``c4r4`` and ``c4r5`` on ``clkbuf_leaf_175__00739_`` (``sg13g2_buf_16``) with
four flops, the port register ``link_up`` at the north edge and three of the
buffer's read registers 420 um south of it. The tree stage moved the leaf 99.4
um back over its flops for ``link_up``, then 55.0 um toward ``c4r4``, and
added a sibling with no load on its parent for ``c4r5``. It is the latest leaf
of the die. Without its four flops run 32's skew is 0.266 ns and its insertion
2.048 ns. The lost leaves are those that the tree builder had left with free
loads. In run 29 it left most ungated leaves at four to six loads and built 14
for placeholders alone. In run 32 it filled 149 of 205 to eight, and the
placeholders of 22 of the 31 bounded clusters landed on leaves more than 100
um from their point (14 in run 29). Every bounded cluster is still served, 26
of them by a single leaf, and the tree stage moved or added the leaf of 17
clusters (7 in run 29). The leaves of 11 clusters stand 131.0 to 141.4 um from
their point, just inside the reach of 150 um.

The derivative's ``core_clk`` tree is planned with this in mind. Its
insertion, skew and leaf counts from one placement are one sample of a
spread of about 0.2 ns at the tree stage, and the qualifying leaves are not
a margin, so the plan budgets from the latest of release 1.4's figures
(2.116 ns against the limit of 3.0 ns, 0.331 ns against 0.6 ns) and takes
the room for a later change from the tree stage's placeholders and mends
alone. The mends land beside buffer capture flops. Six of run 32's seven
sibling leaves hang on a macro driver's net, each taking one capture flop
off its leaf. Each of the derivative's four macros has two drivers beside
``A_CLK`` on one parent, with 64 capture flops along its 763 um pin edge, and
every pin edge faces the spine beside the spine's bounded clusters. Each
driver therefore keeps one load of the fanout limit of 8 free for a sibling,
and the macro's lead of 0 to 0.3 ns over its capture flops, the latest leaf
and the skew are measured again after the mends, since a moved leaf that
also carries a port register can set the insertion, as ``link_up``'s did in
run 32.

Shared procedures
~~~~~~~~~~~~~~~~~

The spare cluster grid is computed once (``flow/spare_grid.tcl``), by the
spare cell stage and the reset tree builder, and the port registers and
capture flops are traced once (``flow/registers.tcl``), by the clock tree
stage and the clock arrival script. The port patterns are settings
(``CTS_PORT_INPUTS``, ``CTS_PORT_OUTPUTS``). On the layout of the head before
the change the final DEF was the same byte for byte with and without it.

Results
~~~~~~~

The figures of release 1.4 are from run 32 (``make signoff`` with
``--record`` from a clean checkout of commit ``ab871b7``, at the default
thread count); release 1.3's from run 29, as in the section above.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Figure
     - Limit
     - Release 1.4, run 32
     - Release 1.3, run 29
   * - registers by cell kind in synthesis
     - no barred cell
     - 6,065 ``dfrbpq_1``, 1 ``dfrbpq_2``, 20 ``dfrbp_1``
     - 5,939 ``dfrbpq_1``, 1 ``dfrbpq_2``, 146 ``sdfbbp_1``
   * - registers that change phase after synthesis
     - none
     - none (register check)
     - none
   * - setup slack, all modes and corners
     - >= 0
     - +1.048 ns
     - +1.017 ns
   * - hold slack, all modes and corners
     - >= 0
     - +0.118 ns (fast)
     - +0.074 ns
   * - clock-gating setup (slow) and hold (fast)
     - >= 0
     - 1.925, 0.160 ns, 524 gates
     - 2.376, 0.191 ns, 517 gates
   * - recovery (slow, fast) and removal (slow, fast), worst of both modes
     - >= 0
     - 5.845, 7.669; 1.800, 0.714 ns
     - 5.919, 7.732; 1.711, 0.688 ns
   * - core reset: largest arrival and spread (slow), least delay (fast)
     - budget 0.68 ns
     - 2.773, 0.508; 0.879 ns
     - 2.834, 0.362; 0.882 ns
   * - ``core_clk`` skew and insertion (slow)
     - 0.6, 3.0 ns
     - 0.331, 2.116 ns
     - 0.248, 1.777 ns
   * - ``rx_clk`` skew and insertion (slow)
     - 0.5, 2.7 ns
     - 0.021, 0.846 ns
     - 0.021, 0.873 ns
   * - port registers from the mean clock arrival, every corner
     - 0.25 ns
     - 0.138 ns
     - 0.120 ns
   * - static drop per rail, ``VDD`` and ``VSS``
     - 3%
     - 0.038%, 0.019%
     - 0.039%, 0.015%
   * - DRC, LVS, antennas
     - none
     - none (862 rules, density not checked)
     - none
   * - global route edges over the adjusted capacity: route stage, after
       its repair, ECO stage
     - 24 (release 1.3)
     - 11, 11, 10
     - 26, 25, 24
   * - sign-off ``equiv``, alone and in the whole run
     - no point unproved
     - 14 s alone on the same layout, 25 s in run 32; no point unproved
     - 21 s alone, 32 s in run 29
   * - router's crosstalk estimate on tree nets, of the supply
     - 
     - 1 net: ``reset_core_root_net`` 0.73
     - 3 nets, 0.64 to 0.67
   * - glitch simulation, 40 cases
     - every flop keeps its state
     - every flop keeps its state; largest at a flop 0.205 V
       (``reset_reg_1_3_net``, fast), at a buffer input 0.609 V
       (``reset_core_root_net``, fast)
     - every flop keeps its state; 0.46 V at a flop
   * - spare cells, largest distance from the standard-cell area
     - about 2%, 340 um
     - 504 in 44 clusters, 329.1 um
     - 504 in 44 clusters, 329.1 um
   * - bounded clusters with a free leaf within 150 um and a free core
       reset node within 200 um
     - every one
     - 31 of 31; 39 leaves and 45 nodes that qualify, 32 nodes kept
     - 31 of 31; 236 leaves and 45 nodes
   * - decaps
     - 
     - 172,675, 8.10 nF, 0.134 mW
     - 173,197, 8.12 nF, 0.134 mW
   * - standard-cell area, decap and fill apart (spare cell report)
     - <= 720,480 um2
     - 701,902 um2
     - 696,947 um2
   * - logic cells without buffers and ties, synthesized
     - about 31,000
     - 25,495
     - 25,444
   * - scan chains
     - every flop
     - 6,086 flops on 8 chains, 52 spare flops apart
     - the same
   * - ``REVISION``
     - 
     - ``00001400``
     - ``00001300``
   * - sign-off verdict, with the project's own checks
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks, own checks and every self-test passed, 81
       minutes; runs 33 (``--release``, 31 checks) and 34, side by side on
       the release commit ``6413f95``, the same
     - SIGNOFF PASS; runs 30 and 31 the same

Derivative helena_vce_sp
------------------------

``helena_vce_sp`` is a second level for a chip with less room for the port.
It has the function, ports, clocks, modes, resets and limits of
``helena_vce`` and stores the same 8,192-word buffer in four single-port
macros ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (784.48 x 336.46 um) in place of
the eight two-port 1024x32 macros, half their area. Both levels are built from
one RTL. ``rtl/helena_vce.sv`` and ``rtl/helena_vce_sp.sv`` each declare their
top with its own buffer organization (``BUFFER_SINGLE_PORT``), ``ID``, base
and metal revision, and take the port list and body from ``rtl/vce_top.svh``,
so that every instance and register has the same name on both levels. The
units take the organization as the parameter ``SINGLE_PORT`` and keep the
two-port logic at module scope, so ``helena_vce``'s synthesized netlist is
the same byte for byte as release 1.4's. The single-port macros stand one
generate scope lower, at ``u_buffer.g_single_port.g_macro[k].u_sram.u_macro``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``helena_vce``
     - ``helena_vce_sp``
   * - ``ID``, first ``REVISION``
     - ``56434531``, ``00001200``
     - ``56435331``, ``00001000``
   * - buffer macros
     - 8 x 1024 x 32, two-port
     - 4 x 1024 x 64, single-port
   * - macro area, all ten or six SRAMs
     - 2,237,732 um2
     - 1,180,178 um2
   * - capture flops
     - 8 x 32
     - 4 x 64
   * - reader's path limit, skid buffer
     - 5 words, 4 words
     - 7 words, 6 words

Address map and regions
~~~~~~~~~~~~~~~~~~~~~~~

A buffer word ``w[12:0]`` is half ``w[0]`` of entry ``w[12:1]``, and the entry
lies in macro ``w[2:1]`` at row ``w[12:3]``, so consecutive entries rotate
over the four macros and a frame written at one word a cycle takes each macro
for one cycle in eight. Regions, frame packing, descriptors and credits stay
in words. Each region starts on a multiple of 8 words and its end is rounded
up to the next one, ``(base + size - 1) | 7``, so that a frame that wraps keeps
the rotation (review row DR26). The register port refuses a ``REGION_BASE``
off the rule. The check that a region ends by word 8191 needs no change,
because a rounded end passes word 8191 exactly where the unrounded one does.

Writer
~~~~~~

The writer holds an even word for one cycle in ``u_buf_write.g_entry.hold_data``
and writes it with its odd partner as one entry, the held word in bits 31:0
and the odd word in bits 63:32. A half entry is written alone, with the bit
mask, only where a frame starts on an odd word or ends on an even one: the
held word of the last entry is written at the frame's close. Writing each
word alone with the mask would cost 156.8 pJ a word where whole entries cost
101.4 pJ (DR28, estimate below). No macro is written in two cycles in a row.
Where a frame closed by the next frame's SOF leaves its held word to be
written in the same cycle as that next frame's odd first word, and both fall
in one macro, the first word's write waits one cycle with its data and row
held (``u_buf_write.g_entry.defer_select``).

Reader
~~~~~~

A read returns a whole entry. The reader issues a pair of words in one read
when the word after the pair is already stored or the frame is closed, and
keeps the second word for its next issue, which makes no macro access. At
the writer's heels it reads the even word alone and keeps the odd one from
the same read. The reader stays one word behind the writer, as on
``helena_vce``, so that the close can still mark the last word. An odd word
is written in the cycle in which the writer counts it, so every word that
the reader may take is already in a macro, and no bypass from the holding
register is needed: the hold adds no cut-through latency.

A macro takes one access a cycle and the write goes first: the macro's
enable is the OR of the write and read selects, its row the write's row when
it writes. A read that meets a write in its macro raises ``buf_read_wait``,
the AND of the writer's and the reader's registered macro selects, and the
scheduler holds that read's select, row, half and first stage for the next
cycle. This is a path of one cycle, not a multicycle path. Since no macro is
written in two cycles in a row, a read waits at most one cycle (a bench
assertion). The reader's path limit is 7 words and its skid buffer 6, two
words more than on ``helena_vce``, so the reader runs two words ahead of the
crossbar before a wait, not after it (DR27). A frame that starts on an odd
word has a lone first word, and where the entry read behind it waits, that
word stays one cycle in the skid buffer, so the frame leaves without a gap.

Each macro's 64-bit output is captured by 64 flops without an enable
(``u_buffer.capture_data[k]``) along its pin edge. The next cycle's 4:1 mux
takes the macro that was read (``u_buffer.read_select``) and the half that
was asked for (``u_buffer.g_single_port.read_half_select``). A macro's
output after a write changes too, and the select never takes it.

Cut-through and credit return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cut-through takes 18 cycles on both levels, and 19 with a late synchronizer
resolution, within the limit of 20, at every start position and wrap of a
region of credit 4 (the bench's latency run). Credit return is counted from
the read of the entry that holds the frame's last word. Where the last word
is the kept second word of an entry, that read comes one issue earlier, so
the bench measures 4 cycles on ``helena_vce_sp`` against 2 on ``helena_vce``,
within the limit of 6.

Power estimate
~~~~~~~~~~~~~~

The typical Liberty views give these energies for each access at the clock
pin (``internal_power`` of ``A_CLK``, pJ):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - write
     - read
     - per word carried
   * - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 58.92
     - 48.27
     - 107.19
   * - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, whole entries
     - 110.92
     - 91.83
     - 101.38
   * - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, each word alone
     - 110.92
     - 91.83
     - 156.84

In run 32 the eight buffer macros took 1.809 mW at the bench workload, which
at 107.19 pJ a word is 16.9 million words a second, written and read. At
101.38 pJ a word the four single-port macros take about 1.71 mW, 0.10 mW
less. Words written alone would cost 2.65 mW, 0.94 mW more, which is why
entries are written whole; the plan review's figure of about 5 mW for that
case took the buffer at full rate rather than at the bench workload. The
holding register, the 64-bit write bus with its mask and the larger skid
buffer add 193 flops in synthesis (6,279 against 6,086), about 0.4 mW at run
32's mean of 2.0 uW a flop. The estimate of ``helena_vce_sp`` is therefore
about 27.1 mW against ``helena_vce``'s 26.84 mW, under the goal of 28.0 mW,
before its clock tree, which the sign-off measures.

The estimate missed the inputs that switch without an access. Each mask and
data pin of the single-port macro draws 0.23 pJ on a rising and 0.10 pJ on a
falling edge whether the macro is enabled or not (typical Liberty), and the
write bus reaches all four macros. In the first full pass (run 37) the writer
set the mask from the cycle's write, so the lower half's 32 mask bits toggled
in about three cycles of four, and the write data register loaded every
cycle: the four macros took 4.50 mW, against 1.82 mW for the eight two-port
macros, and the level 29.92 mW, over the goal. The mask now rests at both
halves and leaves them only for a half entry, and the write data register
loads only the odd word that is written (review row SP9). The same flow then
gave 27.37 mW (the sign-off's power check alone on the layout of commit
``797c549``).

One flow for two levels
~~~~~~~~~~~~~~~~~~~~~~~

The make variable ``LEVEL`` (``helena_vce`` or ``helena_vce_sp``) picks the
level of every flow stage and check. ``flow/config.mk`` holds
``helena_vce``'s settings and the shared ones, and reads
``flow/helena_vce_sp.mk`` last for the derivative, which overrides only what
differs: the design file, the build folder ``build/sp/``, the SRAM list, the
outline in rows and sites, the buffer macro and its rows, the capture flops'
placement and a delay cell ahead of the core reset root. Each level's macros
and pins stand in a floorplan file of its own (``flow/helena_vce.floorplan.tcl``,
``flow/helena_vce_sp.floorplan.tcl``), which ``flow/floorplan.tcl`` sources by
the level's top. The derivative's constraint files source ``helena_vce``'s,
because no constraint names a buffer macro. ``make ci`` and ``make signoff``
run both levels, and ``LEVELS`` picks one. The reset driver and clock gate
tracing are each one procedure in ``flow/trace.tcl``, which the reset tree
builder, the scan stage and the reset and clock arrival scripts source, and
the spare cell and floorplan checks read the settings through
``scripts/flow_settings.py``. None of this changes ``helena_vce``'s final DEF,
whose sha256 ``make signoff`` compares with release 1.4's
(``561fb463...``).

Floorplan and outline
~~~~~~~~~~~~~~~~~~~~~

The outline follows the same rule as ``helena_vce``'s (section "Outline")
with ``A_macros`` = 4 x 784.48 x 336.46 + 702.83 x 136.97 + 236.80 x 118.78 =
1,180,178 um2. The north row holds two buffer macros in R0, flush with the
north core edge at its west and east ends, and the north pins use the 715 um
gap between them with ``core_clk`` at its centre. The south row holds two
buffer macros in MX, flush with the south core edge, the first at the
keep-out's halo and the second at the east end. Every buffer pin edge faces
the spine between the rows. The descriptor SRAM stands at the centre of the
spine, and the class map a channel west of it, halfway up the spine (review
row SP5). The PCS pins are on the west edge and the crossbar pins on the east,
along the spine, in the order of ``helena_vce`` (*Helena-VCE single-port
integration*). The grid, its feed point rule and the routing layers are
those of ``helena_vce``.

The place stage puts each macro's 64 capture flops along its pin edge
(``PLACE_CAPTURE_FLOPS``), which ``helena_vce`` leaves off so that its
released layout stays as it is.

Clock trees
~~~~~~~~~~~

A single-port macro has one clock pin and 64 capture flops, so one driver
and a leaf per eight flops would load the driver with nine pins (DR29). The
tree stage gives such a macro two drivers beside ``A_CLK`` on one parent: the
west one drives the clock pin and the west capture leaves, the east one the
others. A macro within the limit, as on ``helena_vce``, keeps its one driver.
The trees follow ``helena_vce``'s rules and budgets. The core_clk tree of
release 1.4 (section "The core_clk tree of release 1.4") showed that one
placement's insertion, skew and free leaves are a sample from a spread of
about 0.2 ns, so the derivative's tree is judged against the limits with that
margin, and room for a later change is taken from the spare clusters' kept
sinks, not from leaves that happen to be partly filled.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at commit ``7afdd1b``, after the first full
pass (run 37) and the one change that it called for, the writer's mask and
data register (review row SP9). A later change to ``rtl/`` needs a reason
from a report, a review or a failing test. The outline follows from the
frozen RTL's synthesis by the rule of section "Outline":

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - ``helena_vce_sp``, run 38
   * - standard-cell area after synthesis, ``A_cells``
     - 530,487 um2 (28,545 cells, 6,279 flops, 556 clock gates)
   * - standard-cell area in the floorplan, scan flops swapped in
     - 530,674 um2
   * - standard-cell area after global placement and its repair
     - 650,327 um2
   * - macro area, ``A_macros``
     - 1,180,178 um2
   * - ``A_core`` from the formula
     - (530,487 + 1,180,178) / 0.53 + 84,100 = 3,311,770 um2
   * - die height from the formula
     - 1,455.0 um, core rounded up to 380 rows of 3.78 um
   * - outline at 1.6:1 on the site and row grid
     - die 2330.24 x 1456.40 um (3,393,762 um2), core 2310.24 x 1436.40 um,
       380 rows of 4,813 sites
   * - starting utilization without the keep-out
     - 52.9%

The outline is the one that the first synthesis of the single-port RTL gave
(527,896 um2), since both round to the same rows and sites. It is fixed in the
derivative's settings (``FLOORPLAN_ROWS``, ``FLOORPLAN_SITES``), and its die
area, 3,393,000 to 3,394,600 um2, is a goal of the derivative's sign-off
configuration. The floorplan stage still prints the outline that the netlist
it is given would take at 53%.
