Helena-VCE integration
======================

Helena-VCE is delivered as a hard block, one instance for each inter-switch
port of the chip. The PCS and SerDes of its link lie to the west of the block
and the crossbar to the east. The figures below are those of run 32, the
sign-off of release 1.4 that ``make signoff`` with ``--record`` ran from a
clean checkout of commit ``ab871b7``, unless another run is named. Figures
that were not measured again on the layout of release 1.4 are those of older
runs, and their sections say so: "Stop handshake", "Parasitics" and "Timing
models" give release 1.0's figures of runs 12 and 13 ("Timing models" also
those of run 32's models), and "Metal revision 1" gives release 1.2.1's
figures of run 27. The figures given for release 1.3 are those of run 29, its
sign-off (commit ``ef91b59``), whose layout runs 30 and 31 rebuilt byte for
byte. "Views" and "Pin order" say what run 32 repeated. In run 32 the
sign-off command ended in SIGNOFF PASS, and the project's own checks on the
layout and all of its self-tests passed. Runs 33 (``--release``) and 34
(``--record``) of the release commit ``6413f95``, side by side, rebuilt the
same layout byte for byte and ended the same way. The items still open are
listed in ``signoff/pending``.

Base revision 16
----------------

The head is base revision 17 of ``helena_vce`` (``REVISION`` ``00001700``),
laid out again on both levels and signed off by ``make signoff`` in run 46
(``helena_vce``) and run 47 (``helena_vce_sp``). Neither it nor base revisions
15 and 16 (``00001500``, ``00001600``) is a release. For the chip they change the following against
release 1.4, as *Helena-VCE interface* states:

- Receive. VC_RDY received in a row reach the core together, and the receiver
  loses no word at any offset of ``rx_clk`` within its tolerance on a link
  that keeps six ordered sets between frames. Where the receive FIFO fills
  all the same, a frame that loses a stored word leaves marked bad, and any
  other lost word starts a link reset in the active state.
- Cut frames. A frame cut short keeps every stored word and ends on the last
  one with ``xbar_out_abort``.
- Slow drain. ``SD_CONTROL.enable`` gates new entries only. Entries already
  held keep redirecting until they are removed. Every life, new or renewed,
  runs out within the stated bounds of ``SD_AGE``, also a life written in the
  cycle in which a new ``SD_AGE`` reaches the core, which gets the old value
  or the new one. In release 1.4 an entry given a life of one unit in the
  first cycle of an ageing unit in the table's first slot, or one made as
  ``SD_AGE`` changed from 0, was held until the unit count wrapped (65,536
  units, about 39 ms), and its destination's frames were redirected
  meanwhile.
- Register port. After a reg reset the first access waits for the core to
  complete the access that the reset cut short, up to 256 core cycles more
  where that access waited for the class map clear.
- Clock gates. Synthesis left the register port without its six gates on
  ``reg_clk`` on both levels: ``helena_vce`` has 517 gates and
  ``helena_vce_sp`` 550, all on ``core_clk`` with the root gate.
- Masks. Both levels were placed and routed again, so no mask of release 1.4
  is reused. The die, outline, keep-out, supply stripes, signal pins and pin
  order are unchanged, and the pin order tables of these notes equal the
  views of runs 46 and 47.

The figures of the other sections are those of release 1.4 unless they name
run 46 or 47.

Release 1.4
-----------

Release 1.4 is a revision of every mask. For the chip it changes the
following, and nothing else:

- Function. The block behaves as release 1.3. ``REVISION`` reads
  ``00001400``, base revision 14 and metal revision 0 (section "Revision").
  Software that tells the presence of ``STATUS`` bit 6, ``link_lost``, by
  ``REVISION`` takes it as present from base revision 13 on, so release 1.4
  has it.
- Masks. Release 1.4 takes a full mask set: the block was placed and routed
  again, so no mask of release 1.3 is reused, and the base wafers of release
  1.3 cannot take a metal change of release 1.4. The layers of the two GDS
  were not compared by XOR.
- Obsolete cell. No netlist, view, spare cell or GDS of release 1.4 holds the
  kit's obsolete set-and-clear scan flop ``sg13g2_sdfbbp_1``, which release
  1.3 used for its 146 registers that reset to one. The flow bars the cell,
  and every stage that writes a netlist or a DEF fails where one holds it
  (*Helena-VCE implementation*, section "Scan").
- Register kinds. Every register that resets to one is a clear flop that
  stores its complement, from synthesis on. The 20 output port registers
  among them, the one bits of the PCS transmit word ``u_tx.pcs_word``, are
  ``sg13g2_dfrbp_1`` after synthesis and its scan twin ``sg13g2_sdfrbp_1``
  in the layout. They drive ``pcs_tx_data`` and ``pcs_tx_ctrl`` from
  ``Q_N`` through buffers only and pass their scan chain on from ``Q``. The
  other 126 are ``sg13g2_sdfrbpq_1`` in the layout. The values at the pins
  are those of release 1.3 (sections "Pins" and "Scan").
- Clock gates. The six clock gates of the register port are back on
  ``reg_clk``, as in release 1.2, and serve 45 of its 91 flops (``req_we``,
  ``req_addr`` and ``req_wdata``). The block holds 524 clock gates, 518 on
  ``core_clk`` counting the root gate and 6 on ``reg_clk``, against 517 in
  release 1.3. ``rx_clk`` has none (section "Clocks").
- Pins and abstract. The die, outline, keep-out, supply stripes, signal pins
  and pin order are those of releases 1.2 and 1.3. The abstract of run 32 was
  compared with that of release 1.3 (run 31, the same layout as run 29). With
  the antenna lines set aside the two files are equal line for line, so the
  size, origin, every pin's name, direction, use, layer and shape, and the
  obstructions are unchanged. The antenna data differ on 184 of the 277
  signal pins (96 inputs and 88 outputs), since the wires inside the block
  are new: 6 inputs now carry a diffusion area (``ANTENNADIFFAREA``) and 14
  no longer do, and the layout holds 16 antenna diodes against 24 in
  release 1.3. The supply pins carry no antenna data in either file. The
  chip's antenna check must take the new abstract. The pin order view of run
  32 equals release 1.3's byte for byte, and so do the constraints of both
  modes (``helena_vce.func.sdc``, ``helena_vce.shift.sdc``,
  ``helena_vce.clocks.sdc`` and ``helena_vce.io.sdc``).
- Timing models and parasitics. They are new, from the new layout.

Release 1.3
-----------

Release 1.3 is a revision of every mask. For the chip it changes the
following, and nothing else:

- Function. The block behaves as release 1.2.1: ``STATUS`` bit 6,
  ``link_lost``, is now part of the RTL (*Helena-VCE interface*, section
  "Registers"). ``REVISION`` reads ``00001300``, base revision 13 and metal
  revision 0. Software that tells the flag's presence by ``REVISION`` takes
  it as present from ``00001201`` and from base revision 13 on.
- Masks. Release 1.3 takes a full mask set: the block was placed and routed
  again, so no mask of release 1.2 or 1.2.1 is reused, and the base wafers of
  those releases cannot take a metal change of release 1.3. The layers of the
  two GDS were not compared by XOR.
- Pins and abstract. The die, outline, keep-out, supply stripes, signal pins
  and pin order are those of release 1.2. The abstract of run 29 was compared
  with that of release 1.2.1 (run 28, built from the changed layout with
  release 1.2's pins and outline): with the antenna lines set aside the two
  files are equal line for line, so the size, origin, every pin's name,
  direction, use, layer and shape, and the obstructions are unchanged. The
  antenna data differ on 184 of the 277 signal pins (98 inputs and 86
  outputs), since the wires inside the block are new: 22 inputs now carry a
  diffusion area (``ANTENNADIFFAREA``) and 8 no longer do, and the layout
  holds 24 antenna diodes against 10 in release 1.2. The chip's antenna
  check must take the new abstract. The pin order view of run 29
  equals release 1.2.1's byte for byte, and the constraints of both modes
  (``helena_vce.func.sdc``, ``helena_vce.shift.sdc``, ``helena_vce.clocks.sdc``
  and ``helena_vce.io.sdc``) are equal to release 1.2.1's. The timing models
  and parasitics are new, from the new layout.
- Room for the next metal change. The layout holds 504 spare cells in 44
  clusters, none used. Of the 44 clusters, 31 have a ``core_clk`` flop within
  150 um, and each of those has an ungated ``core_clk`` leaf with at least two
  free loads within 150 um and a core reset node with two free loads within
  200 um; 32 core reset nodes are kept for the clusters, named
  ``reset_core_1_c<column>r<row>``. The 13 other clusters lie 160.6 to 650.4 um
  from the nearest ``core_clk`` flop. Section "Metal-only changes" gives the
  figures.

Outline and keep-out
--------------------

The block is a 1.6:1 rectangle of 2,959.04 x 1,849.52 um (*Helena-VCE
implementation*, section "Outline"). Its die runs from (0.08, 1.34) to
(2,959.12, 1,850.86) um in the coordinates of the layout, which the GDS, the
DEF and the abstract (through its ``ORIGIN``) share. Every position below is
given in those coordinates.

A 300 x 300 um square at the southwest corner is left to the chip for its
process monitor beside the SerDes. With its 20 um halo the block keeps the
square from (0.08, 1.34) to (320.08, 321.34) um free of cells, wires and pins
on every layer up to TopMetal2. The block routes its signals on Metal1 to
Metal5 and its grid on Metal5 and TopMetal1. TopMetal2 over the block belongs
to the chip.

Pins
----

The 277 signal pins are on three edges, and none is on the south edge. Each
is 0.2 um wide and reaches 0.72 um into the die, on the layer given below, and
the chip's wires meet it from outside the die on the same layer. The full
order is given in section "Pin order".

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Edge
     - Layer
     - Pins, in rising coordinate
   * - west
     - Metal3
     - 73 pins from y = 721.64 to 1,440.68 um, between the raised southwest
       macro and the north row of macros: ``pcs_tx_data``, ``pcs_tx_ctrl``,
       ``rx_clk`` (1,081.16 um), ``pcs_rx_ctrl``, ``pcs_rx_data``
   * - north
     - Metal4 and Metal2, alternating
     - 106 pins in the three gaps between the north macros. From x = 697.52
       to 759.44 um ``rx_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``
       and ``scan_out``. From 1,447.76 to 1,508.24 um ``reg_clk``,
       ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_ack``, ``reg_err``,
       ``reg_addr``, ``core_clk`` (1,479.44 um), ``core_rst_n``,
       ``stop_req``, ``stop_ack`` and ``link_up``. From 2,198.48 to
       2,263.28 um ``reg_wdata`` and ``reg_rdata``.
   * - east
     - Metal3
     - 98 pins from y = 412.10 to 1,440.26 um: the crossbar output
       (``xbar_out_*`` with ``xbar_out_ready``), then the crossbar input
       (``xbar_in_*`` with ``xbar_in_ready``)

Each of the 125 functional outputs is driven by a register through buffers
alone, with no logic after the register, and the register is placed at the
free site nearest its pin. 105 of them are driven from the register's ``Q``
and 20, the one bits of the PCS transmit word on ``pcs_tx_data`` and
``pcs_tx_ctrl``, from its ``Q_N``. In the placed layout of run 32 the
farthest of them lies 13.1 um from its pin on the west edge
(``pcs_tx_data[0]``), 109.6 um on the north edge (``reg_rdata[31]``) and
29.9 um on the east edge (``xbar_out_data[0]``), as in the placed layout of
run 22 (release 1.2). These distances were not measured on the layout of
release 1.3. The timing models have no arc from an input to an output.

Supply
------

``VDD`` and ``VSS`` are the block's only supply pins. They are vertical
TopMetal1 stripes 6 um wide over the full height of the core, 77 of ``VDD``
and 78 of ``VSS``, each net every 37.8 um with ``VDD`` and ``VSS`` 18.9 um
apart. Those above the keep-out start at its halo. The SRAMs' ``VDD!`` and
``VDDARRAY!`` are connected to ``VDD`` inside the block. On the workload the
block draws 26.84 mW, about 22 mA at 1.2 V (26.56 mW in release 1.3,
26.36 mW in releases 1.2 and 1.2.1, 26.53 mW in release 1.1 and 43.8 mW in
release 1.0).

The chip feeds the stripes from horizontal TopMetal2 straps of each net, with
TopVia2 cuts at every crossing of a stripe of the same net. The sign-off's
static drop analysis, at the typical corner on the workload's activity, fed
the block at the crossings of straps 400 um apart for each net, ``VDD`` straps
at 100 um and ``VSS`` straps at 300 um above the die's bottom edge, so that
the two nets' straps are 200 um apart. That gives 377 feed points on ``VDD``
and 304 on ``VSS`` (``signoff/helena_vce.power.toml``, written by ``make
power-sources``). So fed, the drop inside the block is 0.038% (0.45 mV) on
``VDD`` and 0.019% (0.22 mV) on ``VSS``, against the limit of 3% per rail
(run 32). In release 1.3 it was 0.039% and 0.015% (run 29), in release 1.2
0.047% and 0.020% (run 22), and in release 1.1 0.027% and 0.017% (run 16).

The block needs the chip's straps. The chip must run straps of each net at
most 400 um apart across the block, each crossing every stripe of its net with
a TopVia2 cut. The sign-off's analysis was not run on the block fed at its
TopMetal1 pins alone, without straps. For that case there is only the flow's
estimate at placement, at the fast corner with the analysis's default
activity, which read 3.32% on ``VDD`` and 2.37% on ``VSS`` in run 05,
2.09% on ``VDD`` and 3.15% on ``VSS`` in run 13, 2.67% and 3.04% in run 17,
2.03% and 3.31% in run 22, 2.71% and 2.31% in run 29, and 2.12% and 3.02%
in run 32 (the detail stage's log). These figures are estimates, and the
``VDD`` figure of run 05 and the ``VSS`` figures of runs 13, 17, 22 and 32
are over the limit of 3%. Where the chip's straps lie elsewhere, ``make power-sources``
with the chip's pitch and offsets and the sign-off's drop analysis give the
block's drop again. The chip's own drop up
to the straps adds to the block's and must be budgeted so that the two
together stay within the chip's limit.

From release 1.2 the free sites of the block hold decoupling cells between
``VDD`` and ``VSS``. In release 1.4 they are 164,856 ``sg13g2_decap_8`` and
7,819 ``sg13g2_decap_4``, 172,675 in all (the spare cell report of run 32;
173,197 in release 1.3 and 173,147 in release 1.2). Their gate oxide gives at
most 8.10 nF,
derived from the kit's transistor sizes and oxide thickness, since the kit's
Liberty gives no capacitance for them (*Helena-VCE implementation*, section
"Spare cells and metal-only changes"). Their leakage, 0.1335 mW by the typical
Liberty, is counted in the power above. The chip may count this capacitance
in its own decoupling budget. The sign-off's drop analysis is static, so the
effect of the decaps on the dynamic drop was not judged.

Metal density
-------------

The block carries no metal fill. Metal density is judged on the filled chip,
so the kit's density rules were not run on the block: the sign-off's DRC notes
that density was not checked, and the ``density`` row of ``signoff/pending``
stays open for that reason. The chip may fill over the whole block outside
the keep-out, on every layer from Metal1 to TopMetal2, at the kit's spacing
from the block's shapes. The keep-out square is not filled as part of the
block, because it is left to the process monitor.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Pin
     - Requirement
   * - ``core_clk``
     - 106.25 MHz from the chip reference. It runs whenever the block is in
       use, during a stop too, since the block gates it inside.
   * - ``rx_clk``
     - Recovered clock from the SerDes, 106.25 MHz +/-100 ppm, with no phase
       relation to ``core_clk``. It may stop or give a truncated pulse.
   * - ``reg_clk``
     - 25 MHz from the management controller. It may stop only while
       ``reg_req`` and ``reg_ack`` are both low.

In scan shift every clock runs at 25 MHz. The arrivals of each clock at the
block's sinks are given below, counted from the clock pin driven by an
``sg13g2_buf_4``, on the sign-off's parasitics (``make clock-skew``). A sink's
arrival is taken midway between its early and late arrival. The skew is the
latest less the earliest sink, and the insertion is the latest late arrival.
The last column gives the port register farthest from the mean. Both modes
have the same arrivals. They were measured in run 32.

.. list-table:: Clock arrivals inside the block, run 32 (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink
     - Mean
     - Latest sink
     - Skew
     - Insertion
     - Port registers from the mean
   * - ``core_clk``
     - slow
     - 1.684
     - 1.877
     - 2.015
     - 0.331
     - 2.116
     - +0.138
   * - ``core_clk``
     - typical
     - 1.059
     - 1.186
     - 1.272
     - 0.213
     - 1.335
     - -0.128
   * - ``core_clk``
     - fast
     - 0.680
     - 0.788
     - 0.839
     - 0.159
     - 0.881
     - -0.108
   * - ``rx_clk``
     - slow
     - 0.785
     - 0.794
     - 0.805
     - 0.021
     - 0.846
     - -0.004
   * - ``rx_clk``
     - typical
     - 0.503
     - 0.511
     - 0.516
     - 0.013
     - 0.542
     - +0.005
   * - ``rx_clk``
     - fast
     - 0.346
     - 0.353
     - 0.358
     - 0.012
     - 0.376
     - +0.006
   * - ``reg_clk``
     - slow
     - 0.842
     - 0.860
     - 0.880
     - 0.038
     - 0.924
     - +0.020
   * - ``reg_clk``
     - typical
     - 0.558
     - 0.572
     - 0.590
     - 0.032
     - 0.620
     - +0.018
   * - ``reg_clk``
     - fast
     - 0.397
     - 0.407
     - 0.422
     - 0.024
     - 0.443
     - +0.015

At the slow corner the ``core_clk`` skew and insertion were 0.248 and
1.777 ns in release 1.3 (run 29) and 0.291 and 1.818 ns in release 1.2.1
(run 27), and the ``reg_clk`` skew 0.111 and 0.043 ns.

The free-running branch of ``core_clk`` is taken ahead of the root gate for
the PCS transmit register and the stop control, since they run while the gated
clock is stopped. It is evened with the branch behind the root gate at its
root. Behind the root gate, 517 clock gates of up to eight registers each
(``sg13g2_slgcp_1``) stand beside their registers in the tree, 3,764 of the
5,256 ``core_clk`` flops behind them, and their branches are balanced against
the ungated sinks. At the slow corner the gated flops arrive between 1.797 and
1.950 ns (mean 1.878) and the ungated flops between 1.740 and 2.015 ns (mean
1.877). On ``reg_clk`` six gates of the same cell serve the 45 request bits
of the register port (``req_we``, ``req_addr`` and ``req_wdata``). At the
slow corner these 45 flops arrive between 0.851 and 0.880 ns (mean 0.868)
and the 46 ungated ``reg_clk`` flops between 0.842 and 0.874 ns (mean 0.852).
In release 1.3 synthesis had given those bits no gate, so all 91 ``reg_clk``
flops were ungated. ``rx_clk`` has no clock gates. The earliest ``core_clk``
sink is the clock pin of a buffer SRAM at the slow corner and the port
register ``u_tx.pcs_word[10]`` at the typical and fast corners. The clock of
each buffer SRAM leads its capture flops by design, by 0.147 to 0.185 ns at
the slow corner. Each gate's enable is timed by the sign-off as a
clock-gating check. Over the 524 gates, the root gate included, the least
enable setup slack is 1.925 ns at the slow corner and the least enable hold
slack 0.160 ns at the fast corner (run 32). The chip balances its tree against the mean,
which is also the reference of the port budgets. The timing models carry the
insertion as their clock tree path arcs, as a function of the transition at
the clock pin.

For the next metal change the clock tree of release 1.4 keeps, for each
spare cluster with a ``core_clk`` flop within 150 um, an ungated leaf with
two free loads within 150 um (section "Metal-only changes"). The tree was
built with two placeholder loads of the spare flop's cell on each such
cluster, removed after the build. The arrival of a spare flop on one of these
leaves has not been measured.

Port budgets
------------

The outside delays that the block allows count from the mean arrival of the
port's clock at the block's registers, at each corner. The constraints
(``constraints/helena_vce.io.sdc``) take as reference, at each corner, the
register of the clock whose arrival lies nearest the mean of its registers.
The mean of the table above, which also counts the SRAM clock pins, lies
within 1 ps of that mean in run 32. The block assumes that each input is driven by an
``sg13g2_buf_4`` and that each output drives at most 20 fF, the input of such
a buffer and about 95 um of wire. The minimum outside delay is 0 on every
port. The sign-off holds the budgets of the PCS, crossbar and register ports
to the specification's limits in ``signoff/helena_vce.limits.toml``.

.. list-table:: Largest outside delay (ns)
   :header-rows: 1
   :widths: 44 12 14 15 15

   * - Ports
     - Direction
     - Clock
     - ``func``
     - ``shift``
   * - ``pcs_rx_data``, ``pcs_rx_ctrl``
     - in
     - ``rx_clk``
     - 3.8
     - 3.8
   * - ``pcs_tx_data``, ``pcs_tx_ctrl``
     - out
     - ``core_clk``
     - 3.8
     - 3.8
   * - ``xbar_in_*``, ``xbar_out_ready``
     - in
     - ``core_clk``
     - 4.9
     - 4.9
   * - ``xbar_out_*``, ``xbar_in_ready``, ``stop_ack``, ``link_up``
     - out
     - ``core_clk``
     - 4.9
     - 4.9
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - ``reg_clk``
     - 18.0
     - 18.0
   * - ``reg_ack``, ``reg_err``, ``reg_rdata``
     - out
     - ``reg_clk``
     - 18.0
     - 18.0
   * - ``scan_in[0]`` to ``scan_in[5]``, ``scan_out[0]`` to ``scan_out[5]``
     - in, out
     - ``core_clk``
     - 1.9
     - 18.0
   * - ``scan_in[6]``, ``scan_out[6]``
     - in, out
     - ``rx_clk``
     - 1.9
     - 18.0
   * - ``scan_in[7]``, ``scan_out[7]``
     - in, out
     - ``reg_clk``
     - 1.9
     - 18.0
   * - ``test_mode``, ``scan_en``
     - in
     - ``core_clk``
     - constant 0
     - constant 1

``stop_req`` and the three resets are asynchronous. Inside the block each
reaches its synchronizer within 9.4 ns, counted without clock latency.

Resets
------

The resets are active low and may be asserted and released at any time, with
no order between them. Each asserts at once and releases through a two-flop
synchronizer on its own clock. Each must be held for at least its minimum
length while its clock runs (*Helena-VCE interface*, section "Resets").

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 34 ``core_clk`` cycles (320 ns)
   * - ``rx_rst_n``
     - 16 ``rx_clk`` cycles
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles

A register access can be made in the first ``reg_clk`` cycle after
``reg_rst_n`` rises. After ``core_rst_n`` rises, a request raised in the first
4 ``reg_clk`` cycles may end with ``reg_err``. The project's four-state
simulation of the resets (``make reset-x-check``) found no control output
unknown after the three resets were released, on the RTL and on the final
netlist with the clock gates' latches starting unknown, in run 32.

Recovery and removal are timed by the sign-off at every asynchronously reset
flop. The reset arrival report of run 32 finds 5,440 clear pins on the four
reset trees, 5,438 of them with a removal check. From release 1.4 no flop
of the block has a set pin. The table gives the
sign-off's least slack of each mode and corner with its endpoint. The ten
flops of the five reset synchronizers, reset from the pins or from another
clock's synchronizer, have recovery within the delay limit of 9.4 ns and no
removal check, since the constraints do not check hold on those paths. In
``shift`` each synchronizer passes its reset pin straight to its flops, so
removal is not timed in that mode for the same reason. The spare flops have
their clear pins tied high and no such check.

.. list-table:: Recovery and removal, run 32 (ns)
   :header-rows: 1
   :widths: 10 10 40 40

   * - Mode
     - Corner
     - Recovery
     - Removal
   * - ``func``
     - slow
     - 5.845 at ``u_buf_write.write_pointer[55]``, from the ``core_clk``
       synchronizer
     - 1.800 at ``u_rx_fifo.g_rd_sync[1].u_sync.meta``, from the rx path
       synchronizer
   * - ``func``
     - fast
     - 7.669 at ``u_buf_write.write_pointer[55]``, from the ``core_clk``
       synchronizer
     - 0.714 at ``u_rx_fifo.g_rd_sync[2].u_sync.meta``, from the rx path
       synchronizer
   * - ``shift``
     - slow
     - 6.186 at ``u_reg_port.reg_rdata[8]``, from ``reg_rst_n``
     - not timed
   * - ``shift``
     - fast
     - 8.028 at ``u_reg_port.reg_rdata[13]``, from ``reg_rst_n``
     - not timed

The least slacks in ``func`` were 5.929 ns recovery and 1.711 ns removal at
the slow corner and 0.688 ns removal at the fast corner in release 1.3 (run
29), and 6.132, 1.793 and 0.730 ns in release 1.2 (run 22).

From release 1.1 each domain's reset reaches its flops through a planned
buffer tree of at most eight loads a buffer, built from the synchronizer's
output (*Helena-VCE implementation*, section "Resets"). In release 1.2 the
trees are split further by load, the upper levels are routed on a wider rule,
and delay cells stand ahead of the roots of the reg, rx path and rx trees, so
that each reset's least delay at the fast corner meets the budget that the
implementation derives from the clock skew. In release 1.3 every node is
sized against its own cell's bound, the reg tree has three delay cells, and
in the three trees with delay cells a buffer drives the root behind them.

.. list-table:: Reset trees, run 32 (ns)
   :header-rows: 1
   :widths: 28 9 9 18 18 18

   * - Domain
     - Sinks
     - Delay cells
     - Largest arrival, spread (slow)
     - Largest arrival, spread (fast)
     - Least delay (fast), budget
   * - core (``u_core_reset``)
     - 5,219
     - none
     - 2.773, 0.508
     - 1.327, 0.276
     - 0.879, 0.68
   * - rx path (``u_rx_frontend.u_path_reset``)
     - 173
     - 1
     - 2.013, 0.133
     - 0.840, 0.055
     - 0.674, 0.58
   * - rx (``u_rx_frontend.u_rx_reset``)
     - 4
     - 2
     - 2.047, 0.001
     - 0.864, 0.001
     - 0.744, 0.58
   * - reg (``u_reg_reset``)
     - 44
     - 3
     - 3.206, 0.054
     - 1.371, 0.057
     - 1.146, 0.88

Arrivals are counted from the synchronizer's clock edge to each clear or set
pin. The core tree's longest chain from the synchronizer's flop to a clear
pin is six cells, as in releases 1.2 and 1.3, and its spread at the slow
corner is 0.508 ns (0.362 ns in run 29 and 0.431 ns in run 22), well inside
the recovery and removal slack above. The core sinks include the flag
``u_csr.link_lost``, which release 1.2.1 built from a spare flop. In release
1.0 the core reset passed 29 buffers in series on its longest branch.

The reset arrival report holds each tree node to its own cell's bound on its
extracted slow load. The node nearest its bound is ``reset_core_2_31``
(``sg13g2_buf_4``), at 0.095 pF, 82% of its bound of 0.115 pF. For the next
metal change the core tree keeps 32 first-level nodes for the spare clusters,
``reset_core_1_c<column>r<row>``, each with at most six loads and each
leaving at least 0.0796 pF of its bound free, the load of two ``RESET_B``
pins and two 200 um wires. The least free share is 0.109 pF, at
``reset_core_1_c0r3``, and every one releases 0.877 ns or more after the
clock edge at the fast corner, against the core budget of 0.68 ns.

Stop handshake
--------------

Port disable stops the block's gated core clock by request and acknowledge
(*Helena-VCE interface*, section "Stop and restart"). ``stop_req`` is
asynchronous. The chip raises it and holds it until ``stop_ack`` rises, which
takes at most 557 ``core_clk`` cycles (the longest frame of 537 words plus
20) with the crossbar accepting and offering at full rate. A pulse shorter than
3 cycles may be missed. While stopped the port sends OLS. When ``stop_req``
falls, the clock restarts, ``stop_ack`` falls and the link comes back through
the link reset exchange. ``core_clk`` must keep running at the pin throughout.

The testbench's stop and restart run (``+test=stop_restart``) gives 100 events
under traffic in both directions, with transmit frames up to the longest
length, and requires them to end within 50,000 ``core_clk`` cycles. It passed
on the RTL and, in the sign-off's gate-level runs, on the synthesized and the
final netlists, each from three random initial states and from all ones. The
gate-level runs have no cell delays. All nine runs gave the figures below. The
run uses one seed.

.. list-table:: Stop and restart run, run 13
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Measured
   * - core clock stops by handshake
     - 15, of which 4 with ``rx_clk`` lost while stopped and 3 after
       ``rx_clk`` was lost mid-frame
   * - ``rx_clk`` lost mid-frame
     - 15, of which 8 as a truncated pulse
   * - ``reg_clk`` stops
     - 70
   * - cycles used
     - 43,055 of 50,000
   * - largest stop acknowledge
     - 545 cycles, against 557
   * - frames cut short at the pins
     - 18, every one of which left on the crossbar and ended with
       ``xbar_out_abort``. None left whole and none was discarded before
       leaving.
   * - link resets seen at the pins
     - 33
   * - credit checks
     - 30, one in the link reset exchange after each of the 30 stops and
       losses, every one of them with the programmed credit on all eight
       channels in both directions

Each entry into LR transmit or LR receive counts as a link reset, and one stop
or loss can give more than one, as the 33 link resets against 30 stops and
losses show. Each credit check is made while the neighbor holds the exchange
short of the active state. It reads ``TX_CREDIT_NOW`` and ``OCCUPANCY`` of
every channel and the neighbor's credit and free buffers.

Link
----

A port whose ``CONTROL.enable`` is cleared holds its receiver as during a
stop. Once enabled again, it stays offline and sends OLS until the hold is
released, which takes at least 64 ``core_clk`` cycles, and only then starts
the link reset exchange (*Helena-VCE interface*, section "Port states and link
reset"). The port therefore never takes a reply to an LR that it sent before
it was disabled.

The link's round trip, from ``pcs_tx_data`` through the neighboring port
back to ``pcs_rx_data``, both ends' SerDes, PCS and receive pipelines
included, must stay below 64 ``core_clk`` cycles (602 ns) (*Helena-VCE
interface*, section "Loss of sync"). On a longer link a port that comes back
in sync can take a stale LRR for the answer to its new LR, and the two ends'
credits fall out of step. The chip must hold every link that it supports to
this limit.

Scan
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and every clock runs at
25 MHz. In functional mode both are 0, and each chain's end is gated by
``test_mode``, so ``scan_out`` is 0. The eight chains join ``scan_in[i]`` to
``scan_out[i]``, each shifted by its own clock. The root gate passes the clock
and the reset synchronizers pass their reset inputs in shift. Every other
clock gate has its test enable on ``scan_en``, so it passes the clock while
the chains shift and follows its enable in capture. The chains are
stitched by location, so their order and lengths are those of the delivered
netlist. Every one of the 6,086 flops of the design is on a chain, the flag
``u_csr.link_lost`` included. From release 1.4 the 146 registers that reset
to one are clear flops that store their complement, from synthesis on, and
stand in the chains like the others. ``SCD`` to ``Q`` does not invert, so
each of them shifts its stored value, the complement of the register's
value. The 20 output port registers among them (``sg13g2_sdfrbp_1``) drive
their pins from ``Q_N`` and pass the chain on from ``Q``, and the other 126
are ``sg13g2_sdfrbpq_1`` (*Helena-VCE implementation*, section "Scan").

The 52 spare flops (``sg13g2_sdfrbp_1``) stand outside the chains. Their
clock pins are tied low and their scan inputs, scan enables and data inputs
tied low, so a spare flop in a chain would stop the shift there. Their
outputs drive nothing, and each holds whatever value it took at power-up.

The project's scan shift simulation (``make scan-shift``) shifted a pattern
through every chain of the final netlist and compared the bits that came out,
and counted the spare flops apart. It was run in run 32, with 1,388 shift
cycles.

.. list-table:: Scan chains of the final netlist, run 32
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Bits compared
     - Errors and unknowns
   * - 0 to 5
     - ``core_clk``
     - 876 each
     - 512 each
     - 0
   * - 6
     - ``rx_clk``
     - 739
     - 649
     - 0
   * - 7
     - ``reg_clk``
     - 91
     - 1,297
     - 0

Revision
--------

Software identifies the block's layout by the read-only register
``REVISION`` at address ``009`` (*Helena-VCE interface*, section "Register
map"). Bits 15:8 hold the base revision, ``14`` for the base layers of
release 1.4, and bits 3:0 the metal revision, 0 on the layout of release 1.4.
The other bits read 0, so the block of release 1.4 reads ``00001400``.
Release 1.3 read ``00001300``, release 1.2 ``00001200`` and release 1.2.1,
metal revision 1 on the base layers of release 1.2, ``00001201``. Each metal-only change steps the
metal revision, so that a part made with new metal masks reads a new value
while the base revision stays, up to metal revision 15 on these base layers.
``ID`` reads ``56434531`` in every revision. A write to ``REVISION`` ends
with ``reg_err``.

Metal-only changes
------------------

From release 1.2 the base layers of the block are meant to stay as they are
when a fault is fixed, so that only metal masks are made again. A change is
made from cells that the layout already holds (*Helena-VCE implementation*,
section "Spare cells and metal-only changes"). On the layout of release 1.4
these are:

- 504 spare cells in 44 clusters over the standard-cell area, none of them
  used, each input tied low (the flops' clear pin high) through its own tie
  cell in the cluster and each output open. The names are
  ``spare_<cluster>_<cell>_<n>`` for the cells and
  ``spare_<cluster>_tie_<cell>_<n>_<pin>`` for their ties, with ``<n>``
  counting the cells of one kind in the cluster from 0.
- The four bits of the metal revision field of ``REVISION``, each driven by
  its own tie cell ``u_csr.g_metal_revision[b].u_bit.g_low.u_cell``
  (``sg13g2_tielo``), with a tie of the other value,
  ``spare_revision_<b>_tiehi``, placed beside it (1.9 um away) with its
  output open.
- For each cluster with a ``core_clk`` flop within 150 um, an ungated
  ``core_clk`` leaf with at least two free loads within 150 um and a core
  reset node with two free loads within 200 um (see below).

The clusters stand on a grid of 330 um pitch over the standard-cell area,
outside the macros, their halos and the keep-out. Grid points that fall on a
macro are moved into the channels between the north macros, the pocket east
of the keep-out and the ends of the spine, so that every point of the
standard-cell area lies within 329.1 um of a cluster, measured along x and y,
and no spare stands more than 38.4 um from its cluster's point (run 32).
Every cluster holds a base kit of ten cells, which holds the whole of the
change of release 1.2.1, and the 8 clusters whose regions hold the most
logic hold one extra kit of eight cells each. The 1,168 tie cells of the
spares and the four revision partners come in addition.

.. list-table:: Spare cells, run 32
   :header-rows: 1
   :widths: 22 12 66

   * - Cell
     - Count
     - Use in a change
   * - ``sg13g2_nand2_1``
     - 96
     - a qualifying term, a missing condition in a decode
   * - ``sg13g2_nor2_1``
     - 52
     - the same with active-low terms
   * - ``sg13g2_inv_1``
     - 140
     - a wrong polarity, or a NAND or NOR turned into AND or OR
   * - ``sg13g2_mux2_1``
     - 44
     - a hold or select term ahead of a register, a bypass
   * - ``sg13g2_a21o_1``
     - 52
     - an extra set or load term
   * - ``sg13g2_o21ai_1``
     - 52
     - an extra clear term
   * - ``sg13g2_xor2_1``
     - 8
     - a parity or compare bit, a conditional inversion
   * - ``sg13g2_buf_8``
     - 8
     - a long wire from a spare to a far load
   * - ``sg13g2_sdfrbp_1``
     - 52
     - a state bit with asynchronous clear, outside the scan chains

A change that uses a spare flop connects its clock pin to a leaf buffer of
the wanted clock tree and its clear pin to a node of that domain's reset
tree. From release 1.3 the base layers keep room for that. A cluster is
bounded when a ``core_clk`` flop lies within 150 um of its point, Manhattan
distance; 31 of the 44 clusters are. Each bounded cluster has an ungated
``core_clk`` leaf behind the root gate with at most six of its eight loads
taken within 150 um, and a core reset node with at most six loads within
200 um whose extracted slow load plus the reserve of two ``RESET_B`` pins and
two 200 um wires stays within its cell's bound and whose release at the fast
corner is 0.68 ns or later. The layout holds 39 such leaves (236 in release
1.3) and 45 such nodes, the 32 nodes kept for the clusters
(``reset_core_1_c<column>r<row>``) among them. The 13 other clusters, in the
pocket east of the keep-out, the channels between the macros and the two
ends of the spine, lie 160.6 to 649.0 um from the nearest ``core_clk`` flop,
so a spare flop taken there needs a longer wire to a leaf. Release 1.2.1 had
left, for its 44 clusters, 87
``core_clk`` leaves and 19 core reset nodes with one free load and a release
within the core budget.

The table gives for each cluster its spares, the distance to the nearest
``core_clk`` flop, the nearest qualifying leaf with the number of such leaves
within 150 um, and the nearest qualifying core reset node with its loads, as
the spare cell report of run 32 lists them (distances in um from the
cluster's point).

   =======  ======  =======  =======  ==========================  =======  ========================
   Cluster  Spares  Flop um  Bounded  Leaf um, leaves in reach    Node um  Node (loads)
   =======  ======  =======  =======  ==========================  =======  ========================
   c0r0         10    649.0  no       693.4, 0                      753.6  reset_core_2_3 (4)
   c0r1         10    440.1  no       484.5, 0                      544.8  reset_core_2_3 (4)
   c0r2         10     41.5  yes      135.9, 1                       52.0  reset_core_1_c0r2 (6)
   c0r3         10    160.6  no       457.2, 0                      150.3  reset_core_1_c0r3 (1)
   c0r4         10     21.5  yes      135.5, 1                       23.9  reset_core_1_c0r4 (6)
   c1r0         10    587.7  no       759.3, 0                      628.8  reset_core_1_c1r2 (6)
   c1r1         10    378.8  no       550.4, 0                      420.0  reset_core_1_c1r2 (6)
   c1r2         10     43.2  yes      133.5, 1                       50.8  reset_core_1_c1r2 (6)
   c1r3         10    304.5  no       212.8, 0                      251.6  reset_core_3_1 (4)
   c1r4         10     24.1  yes      134.9, 1                       33.2  reset_core_1_c1r4 (6)
   c2r0         10    326.1  no       497.7, 0                      379.3  reset_core_1_c2r1 (6)
   c2r1         10     24.8  yes      131.0, 1                       19.1  reset_core_1_c2r1 (6)
   c2r2         10    109.1  yes      112.5, 1                      120.6  reset_core_1_c2r2 (4)
   c2r3         18    287.1  no       344.4, 0                      330.9  reset_core_1_12 (4)
   c2r4         10     22.9  yes      14.4, 1                        22.0  reset_core_1_c2r4 (6)
   c2r5         10    322.7  no       393.6, 0                      376.4  reset_core_1_c2r4 (6)
   c3r1         10     63.5  yes      141.4, 1                       23.6  reset_core_1_c3r1 (6)
   c3r2         10      1.8  yes      21.6, 1                        11.6  reset_core_1_c3r2 (6)
   c3r3         18      3.5  yes      18.8, 2                        14.4  reset_core_1_c3r3 (6)
   c3r4         10     52.4  yes      40.0, 1                        24.1  reset_core_1_c3r4 (6)
   c4r0         10    337.1  no       370.4, 0                      320.5  reset_core_1_c4r1 (6)
   c4r1         10     49.0  yes      40.4, 2                        24.9  reset_core_1_c4r1 (6)
   c4r2         18     10.8  yes      42.5, 2                         8.7  reset_core_1_c4r2 (6)
   c4r3         18     20.4  yes      15.5, 1                        16.5  reset_core_1_c4r3 (6)
   c4r4         10     10.7  yes      90.7, 1                        10.6  reset_core_1_c4r4 (6)
   c4r5         10     80.3  yes      80.1, 1                        18.5  reset_core_1_c4r5 (6)
   c5r1         10     42.8  yes      33.6, 1                        77.5  reset_core_1_c5r1 (6)
   c5r2         18      3.9  yes      50.7, 2                         2.7  reset_core_1_c5r2 (6)
   c5r3         18     17.1  yes      32.9, 1                        21.3  reset_core_1_c5r3 (6)
   c5r4         18     15.2  yes      133.6, 1                        7.6  reset_core_1_c5r4 (6)
   c6r0         10    311.7  no       393.0, 0                      388.9  reset_core_1_c6r1 (6)
   c6r1         10     29.6  yes      135.5, 1                       24.9  reset_core_1_c6r1 (6)
   c6r2         10      7.2  yes      102.9, 2                        1.0  reset_core_1_c6r2 (6)
   c6r3         18     18.9  yes      138.8, 1                       17.9  reset_core_1_c6r3 (6)
   c6r4         10      7.8  yes      11.1, 1                         8.4  reset_core_1_c6r4 (6)
   c6r5         10    312.1  no       390.2, 0                      401.0  reset_core_1_c6r4 (6)
   c7r1         10     27.5  yes      9.9, 1                         26.0  reset_core_1_c7r1 (6)
   c7r2         10     81.5  yes      133.1, 1                       81.2  reset_core_1_c7r2 (6)
   c7r3         10      8.0  yes      98.7, 1                        12.0  reset_core_1_c7r3 (6)
   c7r4         10     26.0  yes      135.8, 1                       30.3  reset_core_1_c7r4 (6)
   c8r1         10     23.9  yes      11.1, 1                        22.0  reset_core_1_c8r1 (6)
   c8r2         10     57.9  yes      123.8, 1                       63.0  reset_core_1_c8r2 (6)
   c8r3         10    176.0  no       345.8, 0                      342.0  reset_core_1_c7r3 (6)
   c8r4         10     24.9  yes      15.8, 1                        21.0  reset_core_1_c8r4 (6)
   =======  ======  =======  =======  ==========================  =======  ========================

``rx_clk`` serves only the west end and ``reg_clk`` only the register port
under the north macros, so a flop of those domains is best taken from a
cluster near them. The spare cell report also lists, with no bound, the
nearest ``reg_clk`` and ``rx_clk`` leaves and the nearest nodes of the other
reset domains with a free load for every cluster: ``reg_clk`` leaves lie 10.5
to 2,662.4 um from the clusters and ``rx_clk`` leaves 15.3 to 2,196.8 um.

A change reconnects pins of these cells and reroutes the nets that it
touches. It never adds, removes, moves, resizes or swaps an instance, and the
fill and decap cells stay where they are.

Stage
~~~~~

``make metal-eco ECO_CHANGE=eco/NAME`` makes the change in
``build/metal_eco/NAME``. Its inputs are the routed database of the release
(``build/flow/eco/eco.odb``), its final DEF, netlist and GDS, which are
copied to ``base/`` in that folder, and two files of ``eco/``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``NAME.edits``
     - the connections, one a line, each pin written as ``INSTANCE/PIN``
   * - ``NAME.patch``
     - the matching change of the RTL (and of the testbench, where it needs
       one), applied with ``patch -p1`` to a copy of ``rtl/`` and ``tb/`` in
       ``build/metal_eco/NAME/source``. The repository's RTL stays as
       released, so that the release's database can always be rebuilt.

.. list-table:: Commands of a change
   :header-rows: 1
   :widths: 32 68

   * - Command
     - Effect
   * - ``move_loads FROM TO``
     - every load of the net driven by output ``FROM`` moves to the net of
       output ``TO``. Both outputs must belong to spare or tie cells.
   * - ``move LOAD TO``
     - input ``LOAD`` moves to the net of output ``TO``. Either ``LOAD`` is
       an input of a spare, or ``TO`` is an output of a spare or tie cell.
   * - ``tap INPUT DRIVER``
     - spare input ``INPUT`` joins the net of design output ``DRIVER``. The
       net must be a data net: one that reaches a port, or drives a clock,
       clear or set pin, is refused.
   * - ``drive LOAD OUTPUT``
     - design input ``LOAD`` moves onto spare or tie output ``OUTPUT``.
       ``LOAD`` may not be a clock, clear or set pin.
   * - ``clock CLOCK LEAF``
     - the clock pin of a spare flop joins the net of clock tree buffer
       ``LEAF``, which must drive register clock pins and lead up through
       buffers to a clock port or to the core clock's root gate
       (``u_clock_ctrl.u_root_gate.u_cell``). A leaf behind a register
       clock gate is refused, since the flop would stop with that gate's
       registers.
   * - ``clear CLEAR NODE DOMAIN``
     - the clear pin (``RESET_B``) of a spare flop joins the net of node
       ``NODE`` of the reset tree of ``DOMAIN`` (``core``, ``path``, ``reg``
       or ``rx``). The node must be a buffer ``reset_DOMAIN_LEVEL_N``, a node
       kept for a spare cluster (``reset_DOMAIN_1_c<column>r<row>``) or the
       root, and lead up to ``reset_DOMAIN_root``.

Every net that ``tap``, ``drive``, ``clock`` or ``clear`` loads may drive at
most 8 pins once the whole change is made, the kit's fanout limit. A change
that uses ``move`` for these connections is made the same way, without their
checks. The cells that a change may rewire are those of ``ECO_CELLS`` in the
flow settings. Any other rewiring, an unknown pin or a wrong pin direction
stops the stage before the database is changed. The stage then lifts the
``dont_touch`` mark of the cells and nets that it reconnects and restores it,
removes the wires of the touched nets only, routes them with the router's
incremental global route and the detailed router, and compares every
instance with the base. The detailed router may move wires of neighbouring
nets, which is still a change in metal. Each net whose wire differs from the
base's and that the change did not touch is listed in ``rerouted.tsv`` with
its wire length before and after. The stage writes ``helena_vce.def``,
``helena_vce.v``, ``metal_eco.odb``, ``helena_vce.gds`` (merged from the DEF
as the flow merges the release) and the parasitics of each corner,
``parasitics/slow.spef`` and ``parasitics/fast.spef``. These come from one
extraction at nominal, with the capacitance scaled by 1.12 and 0.88 as for
the hand-off views, and the stage times setup at the slow corner and hold at
the fast one on them.

The trial change, ``eco/trial_revision``, sets the metal revision from 0 to 1.
It moves the load of bit 0 (one input of the read multiplexer) from
``u_csr.g_metal_revision[0].u_bit.g_low.u_cell`` to
``spare_revision_0_tiehi``, and its patch sets the default of
``METAL_REVISION`` in ``helena_vce`` to 1. Any other value of the field is
made the same way, one bit at a time.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Check
   * - ``make metal-eco``
     - ends with ``make base-layers``: every DEF component of the change has
       the master, place, orientation and status of the base, none is added
       or removed, and every layer of the GDS outside the interconnect is
       equal to the base by XOR. The interconnect is the run of the PDK's
       layer table (``sg13g2.lyp``) from Metal1 to TopMetal2, vias and MIM
       included, so Activ, GatPoly, Cont, pSD, nSD, NWell, ThickGateOx and
       every other front-end and marker layer are compared. The log also
       lists every layer of either GDS that differs from the base by XOR
       (``masks to remake``), interconnect included, and the layers that
       are equal, with the shape count and area of each XOR. The list
       passes or fails nothing, and layers that hold only texts are named
       and not compared.
   * - ``make metal-eco-equivalence``
     - proves the change's netlist equal to the patched RTL, with the base's
       synthesis as hints
   * - ``make metal-eco-equivalence-control``
     - the base's netlist must fail the same proof, so that the proof is
       known to see the change
   * - ``make metal-eco-signoff``
     - the three above, then the sign-off's timing, electrical, LVS, DRC,
       antenna, routing and ``frozen`` checks under
       ``signoff/helena_vce_trial.toml`` (``-D change=NAME``), which has the
       block's limits, modes and ports, the change's files and a
       ``[frozen]`` table that holds the base layers, clock tree, ports,
       pins, pin order and outline against the base DEF
   * - ``make base-layers-selftest``
     - the base-layer check on the base merged again from its own DEF
       (must pass, with no mask to remake) and on two damaged copies, one
       spare ``sg13g2_inv_1`` resized to ``sg13g2_inv_2`` and one buffer
       added (each must fail, on the component and on Activ, and list Activ
       and Metal1 among the masks to remake)
   * - ``make metal-eco-selftest``
     - the stage on the changes that it must refuse, each with its own
       error: a logic inverter's input moved onto another inverter's output,
       a missing pin, a spare flop's clock on a gated leaf and on a leaf that
       drives eight pins, its clear on a full core reset node, on a logic net
       and on a node of the path reset tree, a spare input tapping a port net
       and a clock net, and a design load driven from a design output. From
       release 1.3 the cells of these changes are picked from the base
       layout by their role (``scripts/metal_eco_faults.py``), so the
       self-test runs on any base. From release 1.4 an eleventh change, the
       trial change with its partner tie's cell (``sg13g2_tiehi``) on the
       flow's barred list, must be refused on that tie
   * - ``make metal-eco-ready``
     - the self-test above, then the trial change on the release's own
       layout with ``make metal-eco``, its proof and its control; ``make
       signoff`` runs it beside the sign-off command

The trial change was first made in run 21 and made again on the layouts of
releases 1.2 (run 22), 1.2.1 and 1.3 (run 29). From release 1.3 ``make
signoff`` makes it on the release's own base through ``make
metal-eco-ready``, with the same edit and patch. In run 32 the stage touched
two nets, moved the wire of no other net, and left all 228,271 instances as
in the base, with no antenna or router violation. Its own timing on the
change's parasitics gave setup slack of +0.996 ns at the slow corner and hold
slack of +0.121 ns at the fast one. The
change's netlist was proved equal to the patched RTL, and the base's netlist
failed that proof at ``reg_rdata[0]``. The base-layer check passed: no DEF
component differs, and none of the ten layers outside the interconnect that
it compares. The masks to remake for this change are Metal2, Via1, Via2 and
Metal3; Metal1, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1 and every
layer below Metal1 are equal to the base by XOR. The metal-only self-test
refused all eleven of its changes on the same base (run 32). ``make
metal-eco-signoff``, the sign-off command under
``signoff/helena_vce_trial.toml``, was not run on the layouts of releases 1.3
and 1.4. The trial is not released, and no output of the
stage is committed. Every configuration of the block, the trial's included,
takes the modes, macros, ports, inserted scan and crossings from one file,
``signoff/helena_vce.common.toml``.

Metal revision 1
~~~~~~~~~~~~~~~~

Release 1.2.1 was the first change made this way, on the base layers of
release 1.2: ``STATUS`` bit 6, ``link_lost``, with ``REVISION`` reading
``00001201``. It used nine cells of release 1.2's layout: the spare flop
``spare_c5r3_sdfrbp_1_0`` for the flag, on ``core_clk`` leaf
``clknet_leaf_203__00739_`` and core reset node ``reset_core_1_244``, seven
spare gates of cluster ``c5r3`` and the partner tie of revision bit 0. Its
masks to remake were Metal2 to Metal5 and Via1 to Via4 (run 27); Metal1, the
top metals and every layer below Metal1 were release 1.2's. Scan did not
cover the flag's flop, its gates or the new connection of revision bit 0.

Release 1.3 takes the flag into the RTL, so in this release it is an
ordinary register on a scan chain. The change file, the RTL and bench
patches and the digest of release 1.2's final DEF that made release 1.2.1
are no longer on the head, and ``make signoff`` no longer makes that change.
Release 1.2.1 is rebuilt from its release commit, ``git checkout cb82ce8 &&
make signoff``, which rebuilds release 1.2's layout, makes the change on it
and builds the views of release 1.2.1 from the changed layout.

Views
-----

``make views`` builds the hand-off views from the final layout into
``build/views`` and checks them. It is part of ``make signoff`` and redoes the
views only when the final layout, the constraints, the kit's views or the
scripts change. ``make views-selftest`` runs the checks on five faulty sets of
views, each of which must fail; from release 1.3 ``make signoff`` runs it
with the other self-tests. In run 32 it failed all five faulty sets. No view
is committed. In run 32 ``make views`` built every view from the release 1.4
layout and its checks passed: the abstract, the models of both modes at the
three corners, the pin order table below against the pin order view, and the
netlist, which holds no barred cell. The distances of the models from the
flat timing given in "Timing models" are those of runs 13 and 32. In run 32,
after the correction described there, no model was kinder than the flat
timing at any port, mode or corner.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - View
     - File
     - Checked
   * - abstract
     - ``helena_vce.lef``
     - size equal to the die, a pin for each of the 277 ports of the netlist,
       supply pins on TopMetal1 only, obstructions on Metal1 to Metal5 over
       the die less the keep-out, and no shape in the keep-out
   * - timing models
     - ``helena_vce_MODE_CORNER.lib``, for ``func`` and ``shift`` at
       ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - read by OpenSTA, ports and arcs against the netlist, clock-to-output
       and minimum period falling from slow to typical to fast, and every
       port arc against the flat timing at its mode and corner, nowhere
       kinder
   * - netlist
     - ``helena_vce.v``
     - a copy of the final netlist, whose ports the other checks take, with
       no barred cell
   * - parasitics
     - ``helena_vce_CORNER.spef``, three files
     - extracted as the sign-off extracts them
   * - constraints
     - ``helena_vce.func.sdc`` and ``helena_vce.shift.sdc``, with
       ``helena_vce.clocks.sdc`` and ``helena_vce.io.sdc`` that they source
     - copies of the block's constraints as the sign-off reads them
   * - pin order
     - ``helena_vce.pins.tsv``
     - written from the final DEF, every signal pin on one edge of the die,
       and equal to the table of section "Pin order"
   * - GDS
     - ``build/flow/gds/helena_vce.gds`` (``make gds``)
     - DRC and LVS of the sign-off

The slow corner is 1.08 V and 125 C, the typical 1.2 V and 25 C, and the fast
1.32 V and -40 C. The fast corner uses the PDK's SRAM views at -55 C with the
cell views at -40 C.

Abstract
~~~~~~~~

The abstract is the router's, with two changes. The router gives the die's
upper right corner as the size, which is wrong for a die that starts at
(0.08, 1.34) um. The abstract has the die's size and an ``ORIGIN`` of
(-0.08, -1.34) um, so that its shapes stand in the coordinates of the layout.
The router also obstructs every layer in use over the whole die, keep-out and
TopMetal2 included. Its obstructions are replaced by two rectangles on each of
Metal1 to Metal5 that cover the die less the block's routing blockage of the
keep-out. TopMetal1 holds only the ``VDD`` and ``VSS`` pins, and TopMetal2 is
free. The signal pins carry the router's antenna areas.

Parasitics
~~~~~~~~~~

The parasitics are extracted from the final DEF by OpenROAD with the kit's
extraction rules and the cut resistances of the kit's technology LEF, as the
sign-off extracts them. The kit gives one extraction model, at nominal, and
each corner's file scales its capacitance by its ``C_UNIT``: 1.12 at slow, 1
at typical and 0.88 at fast, as the sign-off does. In runs 12 and 13 each of
the three files is the same as the sign-off's of its corner line for line,
apart from the date in its header. That comparison was made separately on the
files of those two runs, and ``make views`` does not repeat it.

Timing models
~~~~~~~~~~~~~

Each model is written by the router in a session of its own, with only its
corner's libraries loaded, from the final netlist, the corner's parasitics and
the mode's constraints without their ``set_driving_cell`` line, since the
model would count the driving cell into every arc, the clock ports' included.
The chip's own drivers take its place, by the input transition on which the
model's tables depend. The clock-to-output arcs include the clock insertion
inside the block.

The models carry no derates of their own. The chip times them as its own
cells, with the 5% early and late derates on cell delays that the block's
constraints set, and takes the shorter of each output's two clock-to-output
arcs for its early time and the longer for its late time.

The check times the final netlist flat at each mode and corner, on the views'
parasitics and with the mode's constraints, as the sign-off does. Compared
once with the sign-off of run 12, this timing gives the same slack at every
output port within 0.7 ps. The check then times the model in a wrapper under
the same constraints, with the same drivers and loads, and compares at each
port the latest and the earliest arrival that still meet setup and hold, and
the late and the early clock-to-output. As the router writes them, the models
of run 13 were kinder than the flat timing by up to 34.4 ps in setup, 1.8 ps
in hold, 0.4 ps in late and 35.2 ps in early clock-to-output. Each arc is
therefore moved by the difference measured at its port and transition, plus
0.2 ps: the setup and hold tables up, the shorter clock-to-output arc down and
the longer up. ``make views`` fails where a model is still kinder anywhere.
The router's sessions that write the models read the worst hold at the fast
corner as 0.125 ns, the sign-off's figure, and the worst setup at the slow
corner as 0.936 ns, against the sign-off's 0.937 ns. In run 32 the models as
the router wrote them were kinder by up to 46.5 ps in setup and 55.9 ps in
early clock-to-output, and nowhere in hold or late clock-to-output. The
router's sessions read the worst hold at the fast corner as 0.117 ns and the
worst setup at the slow corner in ``func`` as 1.041 ns, against the
sign-off's 0.118 and 1.048 ns.

The table gives how far the delivered models lie from the flat timing of
run 13, as the smallest and the largest difference at any port. A negative
figure means that the model is the more pessimistic. The three resets and
``stop_req`` are left out, because their bound is a delay limit inside the
block, which the model gives as a setup arc to the clock.

.. list-table:: Timing models against the flat timing of run 13 (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Late clock-to-output
     - Early clock-to-output
   * - ``func``
     - slow
     - -14.4 to -0.1
     - -65.3 to -0.2
     - -41.2 to -1.9
     - -0.3 to -0.1
   * - ``func``
     - typical
     - -11.8 to -0.1
     - -47.5 to -0.2
     - -37.0 to -1.4
     - -0.3 to -0.1
   * - ``func``
     - fast
     - -5.9 to -0.2
     - -37.4 to -0.3
     - -32.8 to -1.2
     - -0.3 to -0.1
   * - ``shift``
     - slow
     - -14.4 to -0.1
     - -65.3 to -0.2
     - -41.1 to -0.7
     - -0.3 to -0.1
   * - ``shift``
     - typical
     - -11.8 to -0.1
     - -47.5 to -0.2
     - -37.1 to -0.2
     - -0.6 to -0.1
   * - ``shift``
     - fast
     - -5.9 to -0.1
     - -37.4 to -0.3
     - -32.8 to -0.2
     - -0.7 to -0.1

The views check of run 32 made the same comparison for the models of release
1.4 against the flat timing of the release 1.4 layout, after the same
correction. It gave the ranges below.

.. list-table:: Timing models against the flat timing of run 32 (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Late clock-to-output
     - Early clock-to-output
   * - ``func``
     - slow
     - -0.2 to -0.2
     - -56.6 to -0.6
     - -56.1 to -4.0
     - -0.3 to -0.1
   * - ``func``
     - typical
     - -0.2 to -0.2
     - -45.7 to -1.2
     - -47.9 to -3.2
     - -0.3 to -0.1
   * - ``func``
     - fast
     - -0.3 to -0.1
     - -37.1 to -0.7
     - -38.2 to -2.4
     - -0.3 to -0.1
   * - ``shift``
     - slow
     - -0.3 to -0.1
     - -56.6 to -0.6
     - -56.1 to -2.2
     - -0.3 to -0.1
   * - ``shift``
     - typical
     - -0.3 to -0.1
     - -45.7 to -1.2
     - -47.9 to -1.3
     - -0.3 to -0.1
   * - ``shift``
     - fast
     - -0.3 to -0.1
     - -37.1 to -0.7
     - -38.2 to -1.0
     - -0.3 to -0.1

The figures hold at the drivers and loads of the block's constraints. At other
input transitions and loads the tables are moved by the same amounts, and the
chip's own timing decides.

Pin order
---------

The table below is generated by ``make pin-order`` from the pin order view of
the layout of run 13, and ``make views`` fails when the two differ. The views
of run 22 (release 1.2), run 29 (release 1.3) and run 32 (release 1.4) are
equal to it. Positions are the centres of the pins.

.. pin order table, written by make pin-order from build/views/helena_vce.pins.tsv

======================== ========= ======== ===== ====== ======== ======== ==========
Pin                      Direction Clock    Edge  Layer  x (um)   y (um)   Width (um)
======================== ========= ======== ===== ====== ======== ======== ==========
``pcs_tx_data[0]``       output    core_clk west  Metal3 0.440    721.640  0.200
``pcs_tx_data[1]``       output    core_clk west  Metal3 0.440    731.720  0.200
``pcs_tx_data[2]``       output    core_clk west  Metal3 0.440    741.800  0.200
``pcs_tx_data[3]``       output    core_clk west  Metal3 0.440    751.460  0.200
``pcs_tx_data[4]``       output    core_clk west  Metal3 0.440    761.540  0.200
``pcs_tx_data[5]``       output    core_clk west  Metal3 0.440    771.620  0.200
``pcs_tx_data[6]``       output    core_clk west  Metal3 0.440    781.700  0.200
``pcs_tx_data[7]``       output    core_clk west  Metal3 0.440    791.780  0.200
``pcs_tx_data[8]``       output    core_clk west  Metal3 0.440    801.440  0.200
``pcs_tx_data[9]``       output    core_clk west  Metal3 0.440    811.520  0.200
``pcs_tx_data[10]``      output    core_clk west  Metal3 0.440    821.600  0.200
``pcs_tx_data[11]``      output    core_clk west  Metal3 0.440    831.680  0.200
``pcs_tx_data[12]``      output    core_clk west  Metal3 0.440    841.340  0.200
``pcs_tx_data[13]``      output    core_clk west  Metal3 0.440    851.420  0.200
``pcs_tx_data[14]``      output    core_clk west  Metal3 0.440    861.500  0.200
``pcs_tx_data[15]``      output    core_clk west  Metal3 0.440    871.580  0.200
``pcs_tx_data[16]``      output    core_clk west  Metal3 0.440    881.240  0.200
``pcs_tx_data[17]``      output    core_clk west  Metal3 0.440    891.320  0.200
``pcs_tx_data[18]``      output    core_clk west  Metal3 0.440    901.400  0.200
``pcs_tx_data[19]``      output    core_clk west  Metal3 0.440    911.480  0.200
``pcs_tx_data[20]``      output    core_clk west  Metal3 0.440    921.560  0.200
``pcs_tx_data[21]``      output    core_clk west  Metal3 0.440    931.220  0.200
``pcs_tx_data[22]``      output    core_clk west  Metal3 0.440    941.300  0.200
``pcs_tx_data[23]``      output    core_clk west  Metal3 0.440    951.380  0.200
``pcs_tx_data[24]``      output    core_clk west  Metal3 0.440    961.460  0.200
``pcs_tx_data[25]``      output    core_clk west  Metal3 0.440    971.120  0.200
``pcs_tx_data[26]``      output    core_clk west  Metal3 0.440    981.200  0.200
``pcs_tx_data[27]``      output    core_clk west  Metal3 0.440    991.280  0.200
``pcs_tx_data[28]``      output    core_clk west  Metal3 0.440    1001.360 0.200
``pcs_tx_data[29]``      output    core_clk west  Metal3 0.440    1011.020 0.200
``pcs_tx_data[30]``      output    core_clk west  Metal3 0.440    1021.100 0.200
``pcs_tx_data[31]``      output    core_clk west  Metal3 0.440    1031.180 0.200
``pcs_tx_ctrl[0]``       output    core_clk west  Metal3 0.440    1041.260 0.200
``pcs_tx_ctrl[1]``       output    core_clk west  Metal3 0.440    1051.340 0.200
``pcs_tx_ctrl[2]``       output    core_clk west  Metal3 0.440    1061.000 0.200
``pcs_tx_ctrl[3]``       output    core_clk west  Metal3 0.440    1071.080 0.200
``rx_clk``               input     clock    west  Metal3 0.440    1081.160 0.200
``pcs_rx_ctrl[0]``       input     rx_clk   west  Metal3 0.440    1091.240 0.200
``pcs_rx_ctrl[1]``       input     rx_clk   west  Metal3 0.440    1100.900 0.200
``pcs_rx_ctrl[2]``       input     rx_clk   west  Metal3 0.440    1110.980 0.200
``pcs_rx_ctrl[3]``       input     rx_clk   west  Metal3 0.440    1121.060 0.200
``pcs_rx_data[0]``       input     rx_clk   west  Metal3 0.440    1131.140 0.200
``pcs_rx_data[1]``       input     rx_clk   west  Metal3 0.440    1140.800 0.200
``pcs_rx_data[2]``       input     rx_clk   west  Metal3 0.440    1150.880 0.200
``pcs_rx_data[3]``       input     rx_clk   west  Metal3 0.440    1160.960 0.200
``pcs_rx_data[4]``       input     rx_clk   west  Metal3 0.440    1171.040 0.200
``pcs_rx_data[5]``       input     rx_clk   west  Metal3 0.440    1181.120 0.200
``pcs_rx_data[6]``       input     rx_clk   west  Metal3 0.440    1190.780 0.200
``pcs_rx_data[7]``       input     rx_clk   west  Metal3 0.440    1200.860 0.200
``pcs_rx_data[8]``       input     rx_clk   west  Metal3 0.440    1210.940 0.200
``pcs_rx_data[9]``       input     rx_clk   west  Metal3 0.440    1221.020 0.200
``pcs_rx_data[10]``      input     rx_clk   west  Metal3 0.440    1230.680 0.200
``pcs_rx_data[11]``      input     rx_clk   west  Metal3 0.440    1240.760 0.200
``pcs_rx_data[12]``      input     rx_clk   west  Metal3 0.440    1250.840 0.200
``pcs_rx_data[13]``      input     rx_clk   west  Metal3 0.440    1260.920 0.200
``pcs_rx_data[14]``      input     rx_clk   west  Metal3 0.440    1270.580 0.200
``pcs_rx_data[15]``      input     rx_clk   west  Metal3 0.440    1280.660 0.200
``pcs_rx_data[16]``      input     rx_clk   west  Metal3 0.440    1290.740 0.200
``pcs_rx_data[17]``      input     rx_clk   west  Metal3 0.440    1300.820 0.200
``pcs_rx_data[18]``      input     rx_clk   west  Metal3 0.440    1310.900 0.200
``pcs_rx_data[19]``      input     rx_clk   west  Metal3 0.440    1320.560 0.200
``pcs_rx_data[20]``      input     rx_clk   west  Metal3 0.440    1330.640 0.200
``pcs_rx_data[21]``      input     rx_clk   west  Metal3 0.440    1340.720 0.200
``pcs_rx_data[22]``      input     rx_clk   west  Metal3 0.440    1350.800 0.200
``pcs_rx_data[23]``      input     rx_clk   west  Metal3 0.440    1360.460 0.200
``pcs_rx_data[24]``      input     rx_clk   west  Metal3 0.440    1370.540 0.200
``pcs_rx_data[25]``      input     rx_clk   west  Metal3 0.440    1380.620 0.200
``pcs_rx_data[26]``      input     rx_clk   west  Metal3 0.440    1390.700 0.200
``pcs_rx_data[27]``      input     rx_clk   west  Metal3 0.440    1400.360 0.200
``pcs_rx_data[28]``      input     rx_clk   west  Metal3 0.440    1410.440 0.200
``pcs_rx_data[29]``      input     rx_clk   west  Metal3 0.440    1420.520 0.200
``pcs_rx_data[30]``      input     rx_clk   west  Metal3 0.440    1430.600 0.200
``pcs_rx_data[31]``      input     rx_clk   west  Metal3 0.440    1440.680 0.200
``rx_rst_n``             input     async    north Metal4 697.520  1850.500 0.200
``test_mode``            input     static   north Metal2 700.880  1850.500 0.200
``scan_en``              input     static   north Metal4 704.240  1850.500 0.200
``scan_in[0]``           input     core_clk north Metal2 707.600  1850.500 0.200
``scan_in[1]``           input     core_clk north Metal4 710.960  1850.500 0.200
``scan_in[2]``           input     core_clk north Metal2 714.800  1850.500 0.200
``scan_in[3]``           input     core_clk north Metal4 718.160  1850.500 0.200
``scan_in[4]``           input     core_clk north Metal2 721.520  1850.500 0.200
``scan_in[5]``           input     core_clk north Metal4 724.880  1850.500 0.200
``scan_in[6]``           input     rx_clk   north Metal2 728.240  1850.500 0.200
``scan_in[7]``           input     reg_clk  north Metal4 732.080  1850.500 0.200
``scan_out[0]``          output    core_clk north Metal2 735.440  1850.500 0.200
``scan_out[1]``          output    core_clk north Metal4 738.800  1850.500 0.200
``scan_out[2]``          output    core_clk north Metal2 742.160  1850.500 0.200
``scan_out[3]``          output    core_clk north Metal4 745.520  1850.500 0.200
``scan_out[4]``          output    core_clk north Metal2 749.360  1850.500 0.200
``scan_out[5]``          output    core_clk north Metal4 752.720  1850.500 0.200
``scan_out[6]``          output    rx_clk   north Metal2 756.080  1850.500 0.200
``scan_out[7]``          output    reg_clk  north Metal4 759.440  1850.500 0.200
``reg_clk``              input     clock    north Metal4 1447.760 1850.500 0.200
``reg_rst_n``            input     async    north Metal2 1449.200 1850.500 0.200
``reg_req``              input     reg_clk  north Metal4 1451.120 1850.500 0.200
``reg_we``               input     reg_clk  north Metal2 1453.040 1850.500 0.200
``reg_ack``              output    reg_clk  north Metal4 1454.480 1850.500 0.200
``reg_err``              output    reg_clk  north Metal2 1456.400 1850.500 0.200
``reg_addr[0]``          input     reg_clk  north Metal4 1458.320 1850.500 0.200
``reg_addr[1]``          input     reg_clk  north Metal2 1460.240 1850.500 0.200
``reg_addr[2]``          input     reg_clk  north Metal4 1461.680 1850.500 0.200
``reg_addr[3]``          input     reg_clk  north Metal2 1463.600 1850.500 0.200
``reg_addr[4]``          input     reg_clk  north Metal4 1465.520 1850.500 0.200
``reg_addr[5]``          input     reg_clk  north Metal2 1466.960 1850.500 0.200
``reg_addr[6]``          input     reg_clk  north Metal4 1468.880 1850.500 0.200
``reg_addr[7]``          input     reg_clk  north Metal2 1470.800 1850.500 0.200
``reg_addr[8]``          input     reg_clk  north Metal4 1472.240 1850.500 0.200
``reg_addr[9]``          input     reg_clk  north Metal2 1474.160 1850.500 0.200
``reg_addr[10]``         input     reg_clk  north Metal4 1476.080 1850.500 0.200
``reg_addr[11]``         input     reg_clk  north Metal2 1477.520 1850.500 0.200
``core_clk``             input     clock    north Metal4 1479.440 1850.500 0.200
``core_rst_n``           input     async    north Metal4 1484.720 1850.500 0.200
``stop_req``             input     async    north Metal2 1492.400 1850.500 0.200
``stop_ack``             output    core_clk north Metal4 1500.560 1850.500 0.200
``link_up``              output    core_clk north Metal2 1508.240 1850.500 0.200
``reg_wdata[0]``         input     reg_clk  north Metal4 2198.480 1850.500 0.200
``reg_wdata[1]``         input     reg_clk  north Metal2 2199.440 1850.500 0.200
``reg_wdata[2]``         input     reg_clk  north Metal4 2200.400 1850.500 0.200
``reg_wdata[3]``         input     reg_clk  north Metal2 2201.360 1850.500 0.200
``reg_wdata[4]``         input     reg_clk  north Metal4 2202.320 1850.500 0.200
``reg_wdata[5]``         input     reg_clk  north Metal2 2203.760 1850.500 0.200
``reg_wdata[6]``         input     reg_clk  north Metal4 2204.720 1850.500 0.200
``reg_wdata[7]``         input     reg_clk  north Metal2 2205.680 1850.500 0.200
``reg_wdata[8]``         input     reg_clk  north Metal4 2206.640 1850.500 0.200
``reg_wdata[9]``         input     reg_clk  north Metal2 2207.600 1850.500 0.200
``reg_wdata[10]``        input     reg_clk  north Metal4 2208.560 1850.500 0.200
``reg_wdata[11]``        input     reg_clk  north Metal2 2209.520 1850.500 0.200
``reg_wdata[12]``        input     reg_clk  north Metal4 2210.960 1850.500 0.200
``reg_wdata[13]``        input     reg_clk  north Metal2 2211.920 1850.500 0.200
``reg_wdata[14]``        input     reg_clk  north Metal4 2212.880 1850.500 0.200
``reg_wdata[15]``        input     reg_clk  north Metal2 2213.840 1850.500 0.200
``reg_wdata[16]``        input     reg_clk  north Metal4 2214.800 1850.500 0.200
``reg_wdata[17]``        input     reg_clk  north Metal2 2215.760 1850.500 0.200
``reg_wdata[18]``        input     reg_clk  north Metal4 2216.720 1850.500 0.200
``reg_wdata[19]``        input     reg_clk  north Metal2 2218.160 1850.500 0.200
``reg_wdata[20]``        input     reg_clk  north Metal4 2219.120 1850.500 0.200
``reg_wdata[21]``        input     reg_clk  north Metal2 2220.080 1850.500 0.200
``reg_wdata[22]``        input     reg_clk  north Metal4 2221.040 1850.500 0.200
``reg_wdata[23]``        input     reg_clk  north Metal2 2222.000 1850.500 0.200
``reg_wdata[24]``        input     reg_clk  north Metal4 2222.960 1850.500 0.200
``reg_wdata[25]``        input     reg_clk  north Metal2 2223.920 1850.500 0.200
``reg_wdata[26]``        input     reg_clk  north Metal4 2225.360 1850.500 0.200
``reg_wdata[27]``        input     reg_clk  north Metal2 2226.320 1850.500 0.200
``reg_wdata[28]``        input     reg_clk  north Metal4 2227.280 1850.500 0.200
``reg_wdata[29]``        input     reg_clk  north Metal2 2228.240 1850.500 0.200
``reg_wdata[30]``        input     reg_clk  north Metal4 2229.200 1850.500 0.200
``reg_wdata[31]``        input     reg_clk  north Metal2 2230.160 1850.500 0.200
``reg_rdata[0]``         output    reg_clk  north Metal4 2231.120 1850.500 0.200
``reg_rdata[1]``         output    reg_clk  north Metal2 2232.560 1850.500 0.200
``reg_rdata[2]``         output    reg_clk  north Metal4 2233.520 1850.500 0.200
``reg_rdata[3]``         output    reg_clk  north Metal2 2234.480 1850.500 0.200
``reg_rdata[4]``         output    reg_clk  north Metal4 2235.440 1850.500 0.200
``reg_rdata[5]``         output    reg_clk  north Metal2 2236.400 1850.500 0.200
``reg_rdata[6]``         output    reg_clk  north Metal4 2237.360 1850.500 0.200
``reg_rdata[7]``         output    reg_clk  north Metal2 2238.320 1850.500 0.200
``reg_rdata[8]``         output    reg_clk  north Metal4 2239.280 1850.500 0.200
``reg_rdata[9]``         output    reg_clk  north Metal2 2240.720 1850.500 0.200
``reg_rdata[10]``        output    reg_clk  north Metal4 2241.680 1850.500 0.200
``reg_rdata[11]``        output    reg_clk  north Metal2 2242.640 1850.500 0.200
``reg_rdata[12]``        output    reg_clk  north Metal4 2243.600 1850.500 0.200
``reg_rdata[13]``        output    reg_clk  north Metal2 2244.560 1850.500 0.200
``reg_rdata[14]``        output    reg_clk  north Metal4 2245.520 1850.500 0.200
``reg_rdata[15]``        output    reg_clk  north Metal2 2246.480 1850.500 0.200
``reg_rdata[16]``        output    reg_clk  north Metal4 2247.920 1850.500 0.200
``reg_rdata[17]``        output    reg_clk  north Metal2 2248.880 1850.500 0.200
``reg_rdata[18]``        output    reg_clk  north Metal4 2249.840 1850.500 0.200
``reg_rdata[19]``        output    reg_clk  north Metal2 2250.800 1850.500 0.200
``reg_rdata[20]``        output    reg_clk  north Metal4 2251.760 1850.500 0.200
``reg_rdata[21]``        output    reg_clk  north Metal2 2252.720 1850.500 0.200
``reg_rdata[22]``        output    reg_clk  north Metal4 2253.680 1850.500 0.200
``reg_rdata[23]``        output    reg_clk  north Metal2 2255.120 1850.500 0.200
``reg_rdata[24]``        output    reg_clk  north Metal4 2256.080 1850.500 0.200
``reg_rdata[25]``        output    reg_clk  north Metal2 2257.040 1850.500 0.200
``reg_rdata[26]``        output    reg_clk  north Metal4 2258.000 1850.500 0.200
``reg_rdata[27]``        output    reg_clk  north Metal2 2258.960 1850.500 0.200
``reg_rdata[28]``        output    reg_clk  north Metal4 2259.920 1850.500 0.200
``reg_rdata[29]``        output    reg_clk  north Metal2 2260.880 1850.500 0.200
``reg_rdata[30]``        output    reg_clk  north Metal4 2262.320 1850.500 0.200
``reg_rdata[31]``        output    reg_clk  north Metal2 2263.280 1850.500 0.200
``xbar_out_valid``       output    core_clk east  Metal3 2958.760 412.100  0.200
``xbar_out_ready``       input     core_clk east  Metal3 2958.760 422.600  0.200
``xbar_out_sof``         output    core_clk east  Metal3 2958.760 433.100  0.200
``xbar_out_eof``         output    core_clk east  Metal3 2958.760 443.600  0.200
``xbar_out_abort``       output    core_clk east  Metal3 2958.760 454.520  0.200
``xbar_out_vc[0]``       output    core_clk east  Metal3 2958.760 465.020  0.200
``xbar_out_vc[1]``       output    core_clk east  Metal3 2958.760 475.520  0.200
``xbar_out_vc[2]``       output    core_clk east  Metal3 2958.760 486.020  0.200
``xbar_out_route[0]``    output    core_clk east  Metal3 2958.760 496.940  0.200
``xbar_out_route[1]``    output    core_clk east  Metal3 2958.760 507.440  0.200
``xbar_out_route[2]``    output    core_clk east  Metal3 2958.760 517.940  0.200
``xbar_out_route[3]``    output    core_clk east  Metal3 2958.760 528.440  0.200
``xbar_out_route[4]``    output    core_clk east  Metal3 2958.760 539.360  0.200
``xbar_out_route[5]``    output    core_clk east  Metal3 2958.760 549.860  0.200
``xbar_out_route[6]``    output    core_clk east  Metal3 2958.760 560.360  0.200
``xbar_out_route[7]``    output    core_clk east  Metal3 2958.760 570.860  0.200
``xbar_out_sof_code[0]`` output    core_clk east  Metal3 2958.760 581.780  0.200
``xbar_out_sof_code[1]`` output    core_clk east  Metal3 2958.760 592.280  0.200
``xbar_out_sof_code[2]`` output    core_clk east  Metal3 2958.760 602.780  0.200
``xbar_out_eof_code[0]`` output    core_clk east  Metal3 2958.760 613.280  0.200
``xbar_out_eof_code[1]`` output    core_clk east  Metal3 2958.760 624.200  0.200
``xbar_out_data[0]``     output    core_clk east  Metal3 2958.760 634.700  0.200
``xbar_out_data[1]``     output    core_clk east  Metal3 2958.760 645.200  0.200
``xbar_out_data[2]``     output    core_clk east  Metal3 2958.760 655.700  0.200
``xbar_out_data[3]``     output    core_clk east  Metal3 2958.760 666.200  0.200
``xbar_out_data[4]``     output    core_clk east  Metal3 2958.760 677.120  0.200
``xbar_out_data[5]``     output    core_clk east  Metal3 2958.760 687.620  0.200
``xbar_out_data[6]``     output    core_clk east  Metal3 2958.760 698.120  0.200
``xbar_out_data[7]``     output    core_clk east  Metal3 2958.760 708.620  0.200
``xbar_out_data[8]``     output    core_clk east  Metal3 2958.760 719.540  0.200
``xbar_out_data[9]``     output    core_clk east  Metal3 2958.760 730.040  0.200
``xbar_out_data[10]``    output    core_clk east  Metal3 2958.760 740.540  0.200
``xbar_out_data[11]``    output    core_clk east  Metal3 2958.760 751.040  0.200
``xbar_out_data[12]``    output    core_clk east  Metal3 2958.760 761.960  0.200
``xbar_out_data[13]``    output    core_clk east  Metal3 2958.760 772.460  0.200
``xbar_out_data[14]``    output    core_clk east  Metal3 2958.760 782.960  0.200
``xbar_out_data[15]``    output    core_clk east  Metal3 2958.760 793.460  0.200
``xbar_out_data[16]``    output    core_clk east  Metal3 2958.760 804.380  0.200
``xbar_out_data[17]``    output    core_clk east  Metal3 2958.760 814.880  0.200
``xbar_out_data[18]``    output    core_clk east  Metal3 2958.760 825.380  0.200
``xbar_out_data[19]``    output    core_clk east  Metal3 2958.760 835.880  0.200
``xbar_out_data[20]``    output    core_clk east  Metal3 2958.760 846.800  0.200
``xbar_out_data[21]``    output    core_clk east  Metal3 2958.760 857.300  0.200
``xbar_out_data[22]``    output    core_clk east  Metal3 2958.760 867.800  0.200
``xbar_out_data[23]``    output    core_clk east  Metal3 2958.760 878.300  0.200
``xbar_out_data[24]``    output    core_clk east  Metal3 2958.760 888.800  0.200
``xbar_out_data[25]``    output    core_clk east  Metal3 2958.760 899.720  0.200
``xbar_out_data[26]``    output    core_clk east  Metal3 2958.760 910.220  0.200
``xbar_out_data[27]``    output    core_clk east  Metal3 2958.760 920.720  0.200
``xbar_out_data[28]``    output    core_clk east  Metal3 2958.760 931.220  0.200
``xbar_out_data[29]``    output    core_clk east  Metal3 2958.760 942.140  0.200
``xbar_out_data[30]``    output    core_clk east  Metal3 2958.760 952.640  0.200
``xbar_out_data[31]``    output    core_clk east  Metal3 2958.760 963.140  0.200
``xbar_in_valid``        input     core_clk east  Metal3 2958.760 973.640  0.200
``xbar_in_ready``        output    core_clk east  Metal3 2958.760 984.560  0.200
``xbar_in_sof``          input     core_clk east  Metal3 2958.760 995.060  0.200
``xbar_in_eof``          input     core_clk east  Metal3 2958.760 1005.560 0.200
``xbar_in_abort``        input     core_clk east  Metal3 2958.760 1016.060 0.200
``xbar_in_vc[0]``        input     core_clk east  Metal3 2958.760 1026.980 0.200
``xbar_in_vc[1]``        input     core_clk east  Metal3 2958.760 1037.480 0.200
``xbar_in_vc[2]``        input     core_clk east  Metal3 2958.760 1047.980 0.200
``xbar_in_sof_code[0]``  input     core_clk east  Metal3 2958.760 1058.480 0.200
``xbar_in_sof_code[1]``  input     core_clk east  Metal3 2958.760 1069.400 0.200
``xbar_in_sof_code[2]``  input     core_clk east  Metal3 2958.760 1079.900 0.200
``xbar_in_eof_code[0]``  input     core_clk east  Metal3 2958.760 1090.400 0.200
``xbar_in_eof_code[1]``  input     core_clk east  Metal3 2958.760 1100.900 0.200
``xbar_in_data[0]``      input     core_clk east  Metal3 2958.760 1111.400 0.200
``xbar_in_data[1]``      input     core_clk east  Metal3 2958.760 1122.320 0.200
``xbar_in_data[2]``      input     core_clk east  Metal3 2958.760 1132.820 0.200
``xbar_in_data[3]``      input     core_clk east  Metal3 2958.760 1143.320 0.200
``xbar_in_data[4]``      input     core_clk east  Metal3 2958.760 1153.820 0.200
``xbar_in_data[5]``      input     core_clk east  Metal3 2958.760 1164.740 0.200
``xbar_in_data[6]``      input     core_clk east  Metal3 2958.760 1175.240 0.200
``xbar_in_data[7]``      input     core_clk east  Metal3 2958.760 1185.740 0.200
``xbar_in_data[8]``      input     core_clk east  Metal3 2958.760 1196.240 0.200
``xbar_in_data[9]``      input     core_clk east  Metal3 2958.760 1207.160 0.200
``xbar_in_data[10]``     input     core_clk east  Metal3 2958.760 1217.660 0.200
``xbar_in_data[11]``     input     core_clk east  Metal3 2958.760 1228.160 0.200
``xbar_in_data[12]``     input     core_clk east  Metal3 2958.760 1238.660 0.200
``xbar_in_data[13]``     input     core_clk east  Metal3 2958.760 1249.580 0.200
``xbar_in_data[14]``     input     core_clk east  Metal3 2958.760 1260.080 0.200
``xbar_in_data[15]``     input     core_clk east  Metal3 2958.760 1270.580 0.200
``xbar_in_data[16]``     input     core_clk east  Metal3 2958.760 1281.080 0.200
``xbar_in_data[17]``     input     core_clk east  Metal3 2958.760 1292.000 0.200
``xbar_in_data[18]``     input     core_clk east  Metal3 2958.760 1302.500 0.200
``xbar_in_data[19]``     input     core_clk east  Metal3 2958.760 1313.000 0.200
``xbar_in_data[20]``     input     core_clk east  Metal3 2958.760 1323.500 0.200
``xbar_in_data[21]``     input     core_clk east  Metal3 2958.760 1334.000 0.200
``xbar_in_data[22]``     input     core_clk east  Metal3 2958.760 1344.920 0.200
``xbar_in_data[23]``     input     core_clk east  Metal3 2958.760 1355.420 0.200
``xbar_in_data[24]``     input     core_clk east  Metal3 2958.760 1365.920 0.200
``xbar_in_data[25]``     input     core_clk east  Metal3 2958.760 1376.420 0.200
``xbar_in_data[26]``     input     core_clk east  Metal3 2958.760 1387.340 0.200
``xbar_in_data[27]``     input     core_clk east  Metal3 2958.760 1397.840 0.200
``xbar_in_data[28]``     input     core_clk east  Metal3 2958.760 1408.340 0.200
``xbar_in_data[29]``     input     core_clk east  Metal3 2958.760 1418.840 0.200
``xbar_in_data[30]``     input     core_clk east  Metal3 2958.760 1429.760 0.200
``xbar_in_data[31]``     input     core_clk east  Metal3 2958.760 1440.260 0.200
======================== ========= ======== ===== ====== ======== ======== ==========

.. end of the pin order table
