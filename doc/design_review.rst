Helena-VCE design review
========================

The plan of Helena-VCE was reviewed twice, the first time before design work
from the requirements and the plan alone. Each row is a case that the plan
failed, with its severity, the change that was made and what covers it. Rows
DR1 to DR15 come from the first review and rows SR1 to SR4 from the second.
The last column names the bench run, the sign-off check or the project's clock
skew script.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The descriptor held start address, length, route, credit channel,
       status and both delimiter codes, about 41 bits, in a 32-bit macro.
     - high
     - The start address was dropped. Regions are read in order, so a
       channel's read pointer advanced by each frame's length gives the next
       start. A frame is dropped only before its first word is stored.
     - regions
   * - DR2
     - Redirection let frames to one destination pass each other. With the
       reserve full a later frame stayed on its class channel and cut through
       ahead of an earlier redirected one, and after an entry aged out a new
       frame overtook frames still queued on the low-priority channel.
     - high
     - While an entry is valid all its frames are redirected, and one that
       finds the reserve full is dropped and counted. A fence on each new
       entry's class channel holds back the low-priority channel, and an entry
       ages out only when none of its frames is queued there.
     - slow_drain
   * - DR3
     - With one ``xbar_out_ready`` for all channels, one stalled frame made
       every channel head wait, so destinations that were not slow entered
       the table.
     - high
     - Only the frame on offer is timed (valid high, ready low), and only its
       destination enters. Frames of the low-priority channel never enter.
     - slow_drain
   * - DR4
     - Short frames received while long frames were sent owed more VC_RDYs
       than the gaps between sent frames could carry, so full rate both ways
       was out of reach and the throughput figures were undefined.
     - medium
     - Transmit widens its gap while returns are owed. The throughput figures
       count the link words that the reverse direction's primitives take, and
       the workload's frames range from the shortest to the longest.
     - workload
   * - DR5
     - The low-priority channel's credit plus its redirect reserve could
       exceed the 32 descriptors of its queue, so a redirected frame
       overwrote the queue head and its credit was lost.
     - medium
     - Credit and reserve together are limited to 32, and a write beyond
       that is refused.
     - registers, slow_drain
   * - DR6
     - A link reset was local. After a loss of sync on one side, or a stop,
       one end reloaded its credit and the other did not, so credit drifted
       until buffers overflowed.
     - high
     - A link reset is the LR and LRR exchange with the neighbour. NOS is sent
       while the receiver is out of sync and OLS while stopped, and credit
       reloads only when the exchange completes.
     - credit protocol model, link_reset, stop_restart
   * - DR7
     - The free-running ``core_clk`` sinks (stop controller, ``stop_ack``)
       sat ahead of a tree that began at the root gate, 1.2 to 2.4 ns from the
       gated sinks, which broke the 0.6 ns skew and the port register rule.
     - high
     - One ``core_clk`` tree from the pin, with the root gate as its first
       cell and the free-running sinks on a branch balanced to the gated
       leaves.
     - clock skew script, sign-off clocks
   * - DR8
     - A link already down stood in for both crossbar conditions of the stop
       grant, so the gate could close with a crossbar frame half sent or an
       abort word not accepted.
     - high
     - A lost link stands in only for the received-frame condition. Both
       crossbar streams must still be between frames.
     - stop_restart (link down with a crossbar frame in progress)
   * - DR9
     - The root gate froze the PCS transmit register, which the PCS samples
       every cycle, so a VC_RDY selected at the grant was sent about 106,000
       times a millisecond.
     - high
     - The PCS transmit register runs on the free-running branch and
       switches to OLS at a word boundary before the gate closes. It sends NOS
       during a core reset.
     - stop_restart (stop timed on a VC_RDY, count of VC_RDYs at the
       neighbour)
   * - DR10
     - While stopped nothing watched the rx side. VC_RDYs went into the
       frozen FIFO, and a truncated ``rx_clk`` pulse left corrupted pointers
       for the restart.
     - medium
     - The stop asserts the link hold before the gate closes and keeps it,
       and every restart comes up through the link-up rule with both pointers
       at zero.
     - stop_restart (``rx_clk`` lost and truncated during a stop)
   * - DR11
     - The stop acknowledge had 0 to 3 cycles of margin against the longest
       frame plus 20, and a register access in its last cycles added 15 to
       25, so ordinary polling broke the bound.
     - high
     - Once the stop is pending, new register accesses end with ``reg_err``
       and the classifier drops every frame whose SOF it reads, which takes
       the rx synchronizer out of the path. The stop has a cycle-by-cycle
       budget (*Helena-VCE implementation*, section "Cycle budgets").
     - stop_restart with register polling
   * - DR12
     - A buffer macro and its 32 capture flops could not hang on one clock
       leaf (fanout 8), and with flops up to 355 um from the clock pin the
       DOUT path had about 0.5 ns for skew and wire.
     - high
     - Each macro has a local subtree with its driver beside the clock pins.
       The macro's clock arrives up to 0.3 ns before its capture flops' clock
       and never after it.
     - sign-off slack (DOUT paths, slow corner), clock skew script
   * - DR13
     - Hold, not setup, binds at the macro inputs (about 1.03 ns at the slow
       corner), so a write bus from one central register missed hold at the
       near macros by about 0.65 ns, and no cells were counted for it.
     - medium
     - Hold is the stated binding check there. The macro clock's early
       arrival and about 600 hold buffers are in the size estimate.
     - sign-off slack (hold, slow and fast corners)
   * - DR14
     - The 0.6 ns skew bound did not keep the port registers, which sit at
       the die's far edges, within the sign-off rule's distance of the mean
       arrival.
     - medium
     - Every port register within 0.25 ns of its clock's mean arrival at
       every corner.
     - clock skew script, sign-off clocks
   * - DR15
     - The 8-entry elastic FIFO had 6 entries in flight nominally and 8 with
       a late synchronizer resolution, and the PCS cannot be stalled.
     - medium
     - 16 entries, with the cut-through latency unchanged.
     - ppm (``rx_clk`` 100 ppm fast, random phase, longest frames)
   * - SR1
     - A bit error in the domain byte of D_ID moved a frame into another
       channel's full region, where it overwrote an unread frame, and its
       credit was returned on the wrong channel.
     - high
     - Every SOF carries the tag of the channel that the sender charged
       (*Helena-VCE interface*, section "Words and codes"). A frame whose class
       map channel differs from the tag is dropped and its credit returned on
       the tag's channel. A tag that fails its check drops the frame and
       starts a link reset. A frame that finds no free frame buffer is dropped
       as an overrun and overwrites nothing.
     - errors
   * - SR2
     - Transmit had no frame store and no underrun rule, so it could not keep
       a link frame contiguous when ``xbar_in_valid`` paused. The block's own
       cut-through reader could run dry with ``rx_clk`` 100 ppm slow.
     - high
     - The crossbar may pause for up to three cycles in all within a frame.
       Transmit holds four words before it sends the SOF and ends a longer
       underrun with EOFa. The cut-through reader starts only with three words
       stored.
     - transmit, ppm
   * - SR3
     - A frame redirected to the low-priority channel left on the crossbar
       with that channel's number, so the next hop charged one channel and
       credited another.
     - high
     - ``xbar_out_vc`` carries the credit channel from the class map, never
       the storage channel, and transmit charges ``xbar_in_vc``.
     - slow_drain
   * - SR4
     - An activity toggle inverted on every ``rx_clk`` cycle aliases with
       ``core_clk`` at nearly equal frequency, and could report a false loss
       of sync many times a second.
     - medium
     - The toggle inverts on every second ``rx_clk`` cycle, so the core sees
       a change at least every three cycles, and the limit of 8 cycles stays.
     - ppm (``rx_clk`` +/-100 ppm, random phase, no loss of sync reported)

Findings of later work that changes the architecture are added to this table
with new ids, in the same form.
