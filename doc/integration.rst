Helena-VCE integration
======================

Helena-VCE is delivered as a hard block, one instance for each inter-switch
port of the chip. The PCS and SerDes of its link lie to the west of the block
and the crossbar to the east. Figures below are those of the layout of runs 05
and 06. The outline is computed from each synthesis until RTL freeze, when it
is fixed, and the block is not yet signed off.

Outline and pins
----------------

The block is a 1.6:1 rectangle of 2,959.04 x 1,849.52 um (*Helena-VCE
implementation*, section "Outline"). A 300 x 300 um notch at the southwest
corner is left to the chip for its process monitor beside the SerDes. With its
20 um halo the block keeps a 320 x 320 um square at that corner free of cells,
wires and pins on every layer up to TopMetal2. The block's density was not
checked at this level, so the density inside that square is left to the chip,
which places the process monitor and its fill there.

The 277 signal pins are on three edges, and none is on the south edge. The
order on each edge is given in *Helena-VCE implementation*, section "Pins".
Distances below are from the die's southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Edge
     - Layer
     - Pins
   * - west
     - Metal3
     - PCS transmit, ``rx_clk`` and PCS receive, south to north, 73 pins at
       about 10 um from 722 to 1,441 um, between the raised southwest macro
       and the north row of macros
   * - east
     - Metal3
     - crossbar output, then crossbar input, south to north, 98 pins at
       about 10.6 um from 412 to 1,440 um
   * - north
     - Metal4 and Metal2, alternating
     - 106 pins in the three gaps between the north macros. The western gap
       holds ``rx_rst_n`` and the test pins. The central gap holds the
       register port's clock, reset, control and address, ``core_clk`` at
       the centre (1,479 um), then ``core_rst_n`` and the port control pins.
       The eastern gap holds the register port's write and read data.

Supply
------

``VDD`` and ``VSS`` are the block's only supply pins. They are vertical
TopMetal1 stripes 6 um wide, each net every 37.8 um with ``VDD`` and ``VSS``
18.9 um apart, 77 of ``VDD`` and 78 of ``VSS``, over the full height of the
core. Those above the notch start at its halo. The SRAMs' ``VDD!`` and
``VDDARRAY!`` are connected to ``VDD`` inside the block. The block uses Metal1
to Metal5 and TopMetal1, and TopMetal2 over it belongs to the chip.

The chip feeds the pins from horizontal TopMetal2 straps of each net, with
TopVia2 cuts at each crossing. The block's drop analysis takes those straps
400 um apart for each net, ``VDD`` straps at 100 um and ``VSS`` straps at
300 um above the die's bottom edge, which gives 377 feed points on ``VDD`` and
304 on ``VSS``. That pitch and those places are assumptions of the block until
the chip gives its own. If the chip's straps lie farther apart, the block's
drop must be checked again at their places.

The block's static drop is limited to 3% on each rail (36 mV at 1.2 V),
counted from its TopMetal1 pins. The chip's drop up to the pins adds to it and
belongs to the chip's budget. The sign-off's drop analysis on the workload has
not yet run. At placement the block's estimate, at the fast corner with a
default activity, is 3.32% on ``VDD`` and 2.37% on ``VSS`` (run 05), so the
block's share is not yet shown to hold. The block draws about 28.5 mA at 1.2 V
and 106.25 MHz with both directions at full rate, by an estimate from the
synthesized cell counts and the PDK's typical views (*Helena-VCE
implementation*, section "Power grid").

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Pin
     - Requirement
   * - ``core_clk``
     - 106.25 MHz from the chip reference. It runs whenever the block is in
       use, during a stop too, since the block gates it inside. Inside the
       block its mean arrival at the sinks is 1.500 ns at the slow corner,
       0.940 ns at the typical and 0.620 ns at the fast one, and its largest
       insertion 1.623 ns (limit 3.0 ns). The chip balances its tree against
       these figures.
   * - ``rx_clk``
     - Recovered clock from the SerDes, 106.25 MHz +/-100 ppm, with no phase
       relation to ``core_clk``. It may stop or give a truncated pulse.
       Largest insertion 0.632 ns at the slow corner.
   * - ``reg_clk``
     - 25 MHz from the management controller. It may stop only while
       ``reg_req`` and ``reg_ack`` are both low. Largest insertion 0.600 ns
       at the slow corner.
   * - ``core_rst_n``, ``rx_rst_n``, ``reg_rst_n``
     - Active low, asserted and released at any time, with no order between
       them. Each is held for at least its minimum length while its clock runs:
       34 ``core_clk`` cycles (320 ns), 16 ``rx_clk`` cycles and 8 ``reg_clk``
       cycles (*Helena-VCE interface*, section "Resets").

Clock figures are measured on the layout with extracted parasitics (runs 05
and 06).
The outside delays that the block allows are 3.8 ns on the PCS pins in both
directions, 4.9 ns on the crossbar pins, ``stop_ack`` and ``link_up``, and
18 ns on the register port. They count from the mean clock arrival at the
block's port registers. The block assumes that each input is driven by an
``sg13g2_buf_4`` and that each output drives at most 20 fF, the input of such
a buffer and about 95 um of wire. ``stop_req`` and the three resets are
asynchronous, and the minimum outside delay is 0 on every port.

Link
----

The link's round trip, from ``pcs_tx_data`` through the neighbouring port
back to ``pcs_rx_data``, both ends' SerDes, PCS and receive pipelines
included, must stay below 64 ``core_clk`` cycles (602 ns) (*Helena-VCE
interface*, section "Loss of sync"). On a longer link a port that comes back
in sync can take a stale LRR for the answer to its new LR, and the two ends'
credits fall out of step. The chip must hold every link that it supports to
this limit.

Stop handshake
--------------

Port disable stops the block's gated core clock by request and acknowledge
(*Helena-VCE interface*, section "Stop and restart"). ``stop_req`` is
asynchronous. The chip raises it and holds it until ``stop_ack`` rises, which
takes at most 557 ``core_clk`` cycles with the crossbar accepting and offering
at full rate. The testbench measured at most 536 to 547 cycles in its runs so
far. A pulse shorter than 3 cycles may be missed. While stopped the port sends
OLS. When ``stop_req`` falls, the clock restarts, ``stop_ack`` falls and the
link comes back through the link reset exchange. ``core_clk`` must keep
running at the pin throughout.

Scan
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and every clock runs at
25 MHz. In functional mode both are 0, and each chain's end is gated by
``test_mode``, so ``scan_out`` is 0. The eight chains join ``scan_in[i]`` to
``scan_out[i]``, each shifted by its own clock.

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

The root gate passes the clock and the reset synchronizers pass their reset
inputs in shift. The chains are stitched by location, so their order and
lengths are those of the delivered netlist.

Views
-----

``make views`` builds the hand-off views from the final layout into
``build/views`` and checks them. It redoes them only when the final layout, the
constraints, the kit's views or the scripts change, takes about a minute, and
is part of ``make signoff``. The figures in this section come from
``make views`` on the layout of run 05.

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 18 30

   * - View
     - File
     - Mode
     - Corner
     - Checked
   * - abstract
     - ``helena_vce.lef``
     - any
     - any
     - size equal to the die, a pin for each port of the netlist, supply
       pins on TopMetal1 only, obstructions on Metal1 to Metal5 over the die
       less the keep-out, and no shape in the keep-out
   * - timing model
     - ``helena_vce_MODE_CORNER.lib``, six files
     - ``func``, ``shift``
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
     - read by OpenSTA, ports and arcs against the netlist, clock-to-output
       and minimum period falling from slow to typical to fast
   * - netlist
     - ``helena_vce.v``
     - any
     - any
     - a copy of the final netlist, whose ports the other checks take
   * - parasitics
     - ``helena_vce_CORNER.spef``, three files
     - any
     - each of the three
     - read by the sessions that write the timing models
   * - constraints
     - ``helena_vce.func.sdc`` and ``helena_vce.shift.sdc``, with
       ``helena_vce.clocks.sdc`` and ``helena_vce.io.sdc`` that they source
     - one each
     - any
     - copies of the block's constraints as the sign-off reads them
   * - GDS
     - ``build/flow/gds/helena_vce.gds`` (``make gds``)
     - any
     - any
     - DRC and LVS of the sign-off

The slow corner is 1.08 V and 125 C, the typical 1.2 V and 25 C, and the fast
1.32 V and -40 C. The fast corner uses the PDK's SRAM views at -55 C with the
cell views at -40 C.

Abstract
~~~~~~~~

The abstract is the router's, with two changes. The die starts at
(0.08, 1.34) um, and the router gives the die's upper right corner as the size.
The abstract has the die's size, 2,959.04 x 1,849.52 um, and an ``ORIGIN`` of
(-0.08, -1.34) um, so that its shapes stand in the coordinates of the layout
and the GDS. The router also obstructs every layer in use over the whole die,
keep-out and TopMetal2 included. Its obstructions are replaced by two
rectangles on each of Metal1 to Metal5 that cover the die less the block's
routing blockage of 320 x 320 um at the southwest corner. TopMetal1 holds only
the ``VDD`` and ``VSS`` pins, and TopMetal2 is free. The 277 signal pins carry
the router's antenna areas.

The check reads the die and the keep-out from the final DEF and the ports from
the final netlist. It passed with 279 pins (277 ports, ``VDD`` and ``VSS``).

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with only its corner's
libraries loaded, from the final netlist, the corner's parasitics and the
mode's constraints, because a model written with other corners loaded takes
some of their values, and a fast model with slow values hides hold misses at
the chip. The constraints are read without their
``set_driving_cell`` line, since the model counts the driving cell into every
arc, the clock ports' included. The chip's own drivers take its place, by the
input transition on which the model's tables depend. The clock-to-output arcs
include the clock insertion inside the block, which the models also give as
clock tree path arcs.

The crossing bounds between the block's clocks (``set_max_delay`` to a clock)
are left out of the models. No path from or to a port crosses clocks in
either mode, so no port loses a bound.

The check times the final netlist in each mode. Every port that starts a
timed path must have a setup arc, every port that starts an early path a hold
arc, and every output that ends one a clock-to-output arc. Ports that the mode
holds constant (``test_mode`` and ``scan_en``, and ``scan_out`` in ``func``)
have none. The check then loads the three models of a mode as three corners,
times them in a wrapper with propagated clocks and no load, and requires every
clock-to-output time, late and early, and every minimum period to fall from
slow to typical to fast. Each model has 277 ports, arcs on the 3 clocks, setup
arcs on 139 inputs, hold arcs on 135 (the three resets and ``stop_req`` have
none), and clock-to-output arcs on 125 outputs in ``func`` and 133 in
``shift``.

.. list-table:: Timing of the views' sessions and of their models (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Latest clock-to-output
     - Earliest clock-to-output
     - ``core_clk`` minimum period
   * - ``func``
     - slow
     - +1.088
     - +0.368
     - 2.876 (``link_up``)
     - 1.125 (``reg_rdata[20]``)
     - 8.323
   * - ``func``
     - typical
     - +2.465
     - +0.233
     - 1.752
     - 0.690
     - 5.275
   * - ``func``
     - fast
     - +3.075
     - +0.109
     - 1.116
     - 0.453
     - 3.515
   * - ``shift``
     - slow
     - +4.412
     - +0.368
     - 4.731 (``scan_out[5]``)
     - 1.125
     - 8.323
   * - ``shift``
     - typical
     - +6.330
     - +0.233
     - 2.793
     - 0.690
     - 5.275
   * - ``shift``
     - fast
     - +7.425
     - +0.109
     - 1.731
     - 0.453
     - 3.515

The sign-off of run 06 reads setup 2.402 ns at typical and 3.023 ns at fast,
and hold 0.359 ns at slow and 0.099 ns at fast in ``func``. Its extraction sets
the kit's via resistances, and the flow's does not, so the models are up to
10 ps more optimistic on hold than the sign-off.

Parasitics
~~~~~~~~~~

The kit gives one extraction model, at nominal. The parasitics of the final
layout are extracted once with it, with couplings grounded, and each corner's
file scales their capacitance by its ``C_UNIT``: 1.12 at slow, 1 at typical
and 0.88 at fast, as the sign-off does.

Checks of the checks
~~~~~~~~~~~~~~~~~~~~

``make views-selftest`` runs the checks on three faulty sets of views, and
each must fail: the router's abstract as written (its size, origin,
obstructions on TopMetal1 and TopMetal2, and obstructions in the keep-out are
found), a fast model that carries the slow corner's values (its
clock-to-output times and minimum periods are found), and a model with a port
renamed. Each failed as required.
