13 closure of the changed design
================================

``make signoff TOOL_THREADS=6 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit ``da262f5``, the design as changed after RTL freeze: the fixes of
review rows CR1, CR2, CR7 and CR8 in the RTL, each after a bench case that
failed on the RTL before it, the port registers at their pins (CR5), the
measurements of CR3 and CR4 and the mutant cases of CR6 in the bench, the
outline fixed in the floorplan settings, and the cut resistances in the
flow's extraction. Every stage was rebuilt, and the run ended in SIGNOFF
PASS, with the project's scan shift, four-state reset, clock skew and buffer
SRAM model checks passing on the same layout::

   PASS  slack        39 of 39 items passed, 240 s
   PASS  clocks       22 of 22 items passed, 392 s
   PASS  gatesim      24 of 24 items passed, 702 s
   PASS  lvs          12 of 12 items passed, 802 s
   PASS  mutants      2 of 2 items passed, 1206 s
   PASS  drc          3 of 3 items passed, 2608 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 33 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS helena_vce: 30 passed; not applicable: frozen, rebuilt, levels, record
   signoff: command exit 0, own checks passed

What the change broke was burnt down by class before this run. Setup and
hold held at every stage of the trial layouts. The clock tree stage stopped
once (run 12) when the free-running branch first needed a delay buffer, and
was fixed in the stage. The record check failed in the rehearsal on
``bench_credit_return_cycles`` alone, because the committed figure was run
08's -1 cycle, and this run recorded the new figures. Recovery, removal,
electrical, routing, DRC, LVS and drop needed no change.

.. list-table:: Before and after, run 08 against run 13
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 08 (``69df56c``)
     - Run 13 (``da262f5``)
   * - logic cells without buffers and ties (standard cells)
     - 31,670 (34,539)
     - 31,337 (34,033)
   * - standard-cell area of the routed layout (um2)
     - 716,260
     - 720,480
   * - starting utilization without the keep-out
     - 52.9%
     - 52.8%
   * - setup slack, func and shift, slow corner (ns)
     - +1.089, +7.155
     - +0.937, +6.615
   * - hold slack, func and shift, fast corner (ns)
     - +0.099, +0.099
     - +0.125, +0.125
   * - recovery slack, func, slow and fast corners (ns)
     - 3.916, 7.082
     - 3.292, 6.810
   * - removal slack, func, slow and fast corners (ns)
     - 0.831, 0.302
     - 0.794, 0.281
   * - ``core_clk`` skew and insertion, slow corner (ns)
     - 0.224, 1.623
     - 0.360, 1.694
   * - ``rx_clk`` skew and insertion, slow corner (ns)
     - 0.027, 0.632
     - 0.022, 0.772
   * - ``reg_clk`` skew and insertion, slow corner (ns)
     - 0.009, 0.600
     - 0.027, 0.688
   * - port registers farthest from the mean arrival, slow corner (ns)
     - -0.102 (``core_clk``)
     - -0.058 (``core_clk``)
   * - output register to pin, west, east and north edges (um)
     - 13.1, 29.9 and up to 1,032; 20 PCS bits behind an inverter, placed
       freely
     - 13.1, 29.9, 109.6; every output driven straight by its register
   * - global route, gcell edges over the adjusted capacity
     - 44, all with free tracks
     - 45, all with free tracks
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - static IR drop, VDD and VSS
     - 0.02% (0.23 mV)
     - 0.018% (0.22 mV), 0.023% (0.27 mV)
   * - power at the workload (mW)
     - 43.6
     - 43.8
   * - credit return, stop acknowledge (cycles)
     - -1 at the crossbar, 546
     - 2 from the buffer read, 545
   * - coverage, lines and branches
     - 98.2%, 96.6%
     - 99.1%, 97.8%
   * - mutants of the sign-off's own draw, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20

The core clock's skew grew from 0.224 to 0.360 ns at the slow corner,
within the 0.6 ns limit, because the 125 port registers now stand at the
die's edges, the north ones in the channels between the north macros. The
run 08 column for the port registers comes from the floorplan check on run
08's placed layout, where it fails on the 20 inverted PCS bits and on 35
north registers 285 to 1,032 um from their pins. The register-to-pin
distances of run 13 come from the floorplan check on this run's placed
layout::

   check_floorplan: port registers on the east edge at most 29.9 um from their pins (xbar_out_data[0])
   check_floorplan: port registers on the north edge at most 109.6 um from their pins (reg_rdata[31])
   check_floorplan: port registers on the west edge at most 13.1 um from their pins (pcs_tx_data[0])
   check_floorplan: die 2959.04 x 1849.52 um, starting utilization 52.81%, placed 55.06% without the keep-out
   check_floorplan: pass

Not checked here: the kit's density rules (the block carries no fill, and
density is judged on the filled chip), and the removal of the resets in
shift mode, which the sign-off does not time because the reset
synchronizers pass the reset pins straight through in that mode.
