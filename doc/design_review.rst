Helena-VCE design review
========================

The plan of Helena-VCE was reviewed twice, the first time before design work
from the requirements and the plan alone. Each row is a case that the plan
failed, with its severity, the change that was made and what covers it. Rows
DR1 to DR15 come from the first review and rows SR1 to SR4 from the second.
Rows RC1 and RC2 come from a later review of the clock-domain crossings, PM1
to PM5 from the protocol models (*Helena-VCE protocol models*, section
"Findings"), CK1 from the clock tree stage, CR1 to CR8 from the closure of the frozen
design, RV1 to RV5 from the review of release 1.1, DR16 to DR20 from the
review of the plan of release 1.2.1 (a metal-only change), EC1 from that
change itself, RV6 to RV9 from the review of release 1.2, DR21 to DR25 from the review of
the plan of release 1.3, RV10 to RV16 from the findings of releases 1.2 and 1.2.1 that
release 1.3 fixes in new base layers, IN1 to IN5 from the integration of release 1.3, DR31 to
DR35 from the review of the plan of release 1.4, RV17 to RV20 from its findings, and RV21 to
RV36 from the survivors of release 1.4's three seeded mutant draws and of the draws of
``helena_vce_sp``, DR26 to DR30 from the review of the plan of the single-port level
``helena_vce_sp``, SP1 to SP9 from its first full pass, RV37 to RV41 from the
receive, slow-drain and register port faults that base revision 15 repairs on both
levels, RV42 and RV43 from the survivors of the sign-off's own mutant draw on
base revision 15, and RV44 and RV45 from the slow-drain ageing faults that base
revisions 16 and 17 repair on both levels.
The last column names the
bench run, the model variant, the sign-off check or the project's clock skew
script, and a measured figure names its run.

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
     - clock skew script, with a skew of 0.224 ns over all 5,273 sinks at
       the slow corner and the free-running sinks 0.106 ns after the gated
       leaves (run 05), and sign-off clocks (run 06)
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
     - sign-off slack, whose worst setup path is a DOUT path at +1.089 ns
       (run 06), and clock skew script, with each macro clocked 0.162 to
       0.176 ns ahead of its capture flops at the slow corner and 0.064 to
       0.074 ns at the fast one (run 05)
   * - DR13
     - Hold, not setup, binds at the macro inputs (about 1.03 ns at the slow
       corner), so a write bus from one central register missed hold at the
       near macros by about 0.65 ns, and no cells were counted for it.
     - medium
     - Hold is the stated binding check there. The macro clock's early
       arrival and about 600 hold buffers are in the size estimate.
     - sign-off slack, with hold at +0.099 ns fast and +0.359 ns slow
       (run 06) from 295 hold cells, 167 of them at the SRAM inputs in place
       of the 600 planned (run 05)
   * - DR14
     - The 0.6 ns skew bound did not keep the port registers, which sit at
       the die's far edges, within the sign-off rule's distance of the mean
       arrival.
     - medium
     - Every port register within 0.25 ns of its clock's mean arrival at
       every corner.
     - clock skew script, with the farthest port register 0.102 ns from
       the mean (run 05), and sign-off clocks (run 06)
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
       Transmit stores four words, sends the SOF once three words or the
       whole frame are stored, and ends a longer underrun with EOFa. The
       cut-through reader starts only with three words stored.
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

   * - RC1
     - An rx reset cleared the FIFO storage at once, while the core's read
       side, held only a cycle later, could still take an entry, so a
       cleared word could enter the core as a frame word or a primitive.
     - medium
     - The storage has no reset. It holds data for the other domain and is
       read only below the synchronized write pointer.
     - resets
   * - RC2
     - A core reset cleared the register acknowledge's read data and error
       flag under the register port's capture, so an acknowledged read could
       return 0 without ``reg_err``.
     - high
     - The held data have no reset. The specification states that an access
       already acknowledged by the core completes with its data.
     - resets
   * - PM1
     - A VC_RDY received outside the active state was counted and raised the
       credit above its programmed value after the link reset.
     - high
     - The specification now ignores a VC_RDY received outside the active
       state, since the link reset reloads the credit.
     - model variant ``vc_rdy_outside_active``, and directed case CL1 of
       the transmit run
   * - PM2
     - A port entering the active state could send a frame ahead of any
       IDLE, and the neighbour, still in LRR receive, dropped it without a
       return.
     - high
     - The specification now has at least six IDLE sent before the first
       frame after entering the active state.
     - model variants ``frame_before_idle`` and ``table_as_written``, and
       directed case CL2 of the transmit run
   * - PM3
     - On a link whose round trip exceeds the resync time, a port took a
       stale LRR as the answer to its new LR, and the two ends finished
       different exchanges with credit out of step.
     - medium
     - The specification now limits the link's round trip to below 64
       cycles (602 ns), the resync time.
     - model variant ``long_link``, and directed case CL3 of the
       transmit run
   * - PM4
     - ``xbar_in_ready`` taken from the word and the credit register without
       a stall let a SOF be accepted at zero credit after two one-word
       frames.
     - high
     - The specification now holds ``xbar_in_ready`` low in the first cycle
       that a SOF is offered between frames, and raises it only if the SOF's
       channel then has credit.
     - model variant ``ready_without_stall``, and directed case TX1 of
       the transmit run
   * - PM5
     - A last-word read in the cycle of a link reset owed its return in the
       new exchange, so a VC_RDY was sent for a discarded frame.
     - medium
     - The specification now loses a return that meets a link reset with
       the discarded frame, and the scheduler owes no return for a read in
       that cycle.
     - model variant ``return_after_reset``, and directed case TX2 of
       the transmit run
   * - CK1
     - The tree builder clocked the SRAMs 0.77 to 1.05 ns ahead of their
       capture flops, a ``core_clk`` skew of 1.14 ns (run 03).
     - high
     - A driver built by hand at each SRAM's clock pins, with one
       ``sg13g2_buf_8`` leaf for every eight capture flops, and these nets
       kept out of the tree builder.
     - clock skew script, seen to fail on a weakened capture leaf, with
       each macro clocked 0.064 to 0.176 ns ahead of its capture flops
       (run 05)
   * - CR1
     - A SOF cut by another SOF, with no word between, waited in the front
       end for its second FIFO entry. A second cut in a row dropped it with
       its cut, so its credit return was lost until the next link reset.
     - high
     - The waiting SOF is written with the cut as a flag in its own FIFO
       entry, and the classifier returns its credit on the tag's channel
       and counts a format error. Each word still makes at most one FIFO
       write. A data word waiting when a second cut arrives takes the cut in
       its own entry, so the frame keeps that word and ends on it with its
       abort (RV38).
     - errors run, case ``cuts_in_a_row`` (two and three cuts in a row on
       different channels, link busy), failing on the frozen RTL
   * - CR2
     - With every slow-drain entry valid, an insertion in the cycle in which
       an entry aged out was refused and counted in ``SD_FULL``, because
       removals were held during the key compare.
     - low
     - The specification makes an entry removed in a cycle free to that
       cycle's insertion. Removal is held only for the entry that matches
       the key, and the free-entry register counts entries removed in that
       cycle as free.
     - sd_table run, case ``full_table_removal`` (one cycle before,
       exactly at and one cycle after the ageing cycle), failing on the
       frozen RTL
   * - CR3
     - The bench measured credit return from the crossbar's acceptance of
       the last word, -1 cycle, because it could not see the buffer read
       that the specification names.
     - medium
     - The buffer SRAM has a simulation model of the project's own, equal
       to the kit's at its pins (``make check-sram-model``), which notes
       each read for the bench. The latency run times every channel and
       macros of both rows from the last read and fails above 6 cycles.
     - latency run, 2 cycles on every channel, on the RTL and both
       netlists
   * - CR4
     - The stop and restart run checked credit after every sixteenth
       event, kept transmit frames short, and took a frame cut short as
       passed if it left whole.
     - medium
     - Every link reset is followed by a check of every channel's transmit
       credit and occupancy, transmit frames range up to the longest, and
       each frame cut short must leave on the crossbar ended as aborted.
       The run prints the counts of each event kind.
     - stop_restart run, on the RTL and both netlists
   * - CR5
     - Twenty PCS transmit register bits reset to one, so synthesis stored
       them inverted in clear flops, and an inverter stood between each and
       its pin. These registers were placed freely, up to 1,171 um from the
       west edge, and the north port registers 490 to 660 um from their
       pins.
     - medium
     - The scan stage gives each such register the kit's set-and-clear
       flop, so it stores its own value and drives its pin straight. Every
       functional output register is fixed at the free site nearest its
       pin, and the floorplan check fails an output that is not.
     - floorplan check (largest distance per edge), sign-off clocks check
   * - CR6
     - A second and third mutant draw left survivors in the fences of the
       low-priority channel, the expiry of the last table entry, the stop
       controller, the FIFO pointer synchronizer, the class map read gate,
       the FIFO full flag and the core-side acknowledge error.
     - medium
     - Directed checks in the existing runs, each of a behaviour that the
       specification states.
     - mutant draws 1, 2 and 3
   * - CR7
     - A neighbor that went offline while this port was in LR receive, and
       came back to LR transmit, waited for an LRR that it had already
       recognized, while this port sent LRR and waited for IDLE, for ever.
       The protocol model took a port offline only by a stop, which also
       resynchronizes its receiver, so it did not reach this case.
     - high
     - The specification takes OLS received in LR receive to LR transmit,
       and the RTL follows. The protocol model now also takes a port
       offline by ``CONTROL.enable`` with its receiver in sync.
     - collisions run, case ``offline_in_lr_receive`` (link up within 192
       cycles, credit of every channel restored), failing on the previous
       RTL, and the model variant ``ols_ignored_in_lr_receive``
   * - CR8
     - A port disabled and enabled again within a link round trip took the
       neighbor's LRR to its earlier LR as the answer to its new LR. The two
       ends finished different exchanges and a channel's credit ended one
       high (protocol model, finding 7).
     - high
     - ``CONTROL.enable`` clear asserts the link hold, as a stop does, so the
       port stays offline sending OLS until the hold is released after at
       least 64 cycles, longer than the round trip.
     - the model variant ``enable_within_round_trip``, and a directed case
       of the bench that failed on the previous RTL
   * - RV1
     - The third mutant draw caught 25 of 30 over all modules, under the bar
       of 85%. One survivor, the root gate's test enable stuck at 0, shows
       only in test mode, which no run entered.
     - medium
     - The sd_table run stops the port with ``test_mode`` at 1 and requires
       a slow-drain entry to age while stopped, since the root gate passes
       the clock in test mode. The other four survivors change no output
       that the bench can tell apart, for the reasons of run 19.
     - sd_table run, case ``entry life across a stop in test mode``,
       failing with the test enable tied to 0; third draw 26 of 30 (run 19)
   * - RV2
     - The sign-off's own draw left ``link_reset`` of the link monitor
       without its reset alive (survivor 107), and no run placed a core
       reset in the cycle of a link reset.
     - low
     - The resets run lands a core reset in each of the first four cycles
       of a written link reset and checks the first reads and the offline
       state. The survivor changes no output, because the gated clock clears
       the flop in the first cycle of the reset while every flop that reads
       it is held in reset (run 19).
     - resets run, case ``core reset during a link reset``; sign-off's draw
       30 of 30 and 19 of 20 (run 19)
   * - RV3
     - The least reset delay at the fast corner was below the implementation
       page's minimum-delay budget in the reg, rx path and rx domains (0.35,
       0.42 and 0.27 ns against 0.88 and 0.58 ns), while removal was met.
     - medium
     - Delay cells ahead of the reg, rx path and rx roots meet each budget,
       which stays as planned. The reset arrival report fails a domain under
       its budget.
     - reset arrival report: least delays 0.790, 0.696, 0.683 and 0.895 ns
       (core, rx path, rx, reg; run 22)
   * - RV4
     - One node of the core reset tree drove 0.49 pF, over the 0.47 pF
       bound of the largest buffer.
     - low
     - The tree builder splits a group while its load is over the bound and
       fails the stage otherwise; the reset arrival report fails a node over
       its bound.
     - reset arrival report: largest node 0.294 pF at the core root (run 22)
   * - RV5
     - The router's crosstalk estimate named the core reset's root net, an
       asynchronous net on which a glitch resets the block.
     - medium
     - The clock trunks and the upper three levels of each reset tree are
       routed with double width and spacing. The estimate still names the
       core root net (0.73 of the supply); repeaters cured it but named a
       reg tree net and doubled the overflow, and were not taken (run 20).
     - crosstalk report of run 22; open

   * - DR16
     - The stop and restart test's poller reads ``STATUS`` every few cycles,
       so it clears bit 6 before any fixed read that was to expect it, and a
       loss of ``rx_clk`` during a stop is never counted. A rule of one set
       read after each loss cannot hold.
     - high
     - The model judges bit 6 on every ``STATUS`` read that ends without
       ``reg_err``, the poller's included. Each loss that the bench causes is
       a window of time, certain only while the port is active with no stop
       requested. A certain loss must show on the first read after its
       window, or on the next one if the read that met it showed 0, and a
       read may show 1 only if a loss may have been counted since the last
       clear.
     - stop and restart test on the patched RTL and both netlists of the
       change (run 27)
   * - DR17
     - The nearest ``core_clk`` leaf to a cluster is most likely behind a
       register clock gate, which would clock the flag only on that gate's
       enable and miss the clearing read. Most reset tree nodes already
       drive eight loads, the fanout limit.
     - high
     - The flag's flop is clocked from a leaf after the root gate with no
       register gate, and cleared from a core reset node with a free load and
       its least fast-corner delay within the core budget. The spare cell
       report lists the nearest such leaf and node for each cluster, and the
       metal-only stage refuses a gated or full leaf and a full node.
     - clocks and electrical checks, clock skew and reset arrival reports
       on the changed layout (run 27); self-test of the metal-only stage
   * - DR18
     - The control proof, the base netlist against the patched RTL, fails on
       the ``REVISION`` bit alone, so it would also fail for a change that
       left the flag's logic out.
     - medium
     - A second control: the trial revision's netlist, which moves only the
       bit 0 tie, must fail against the patched RTL at ``reg_rdata[6]``.
     - equivalence runs of the change (run 27)
   * - DR19
     - Negative cases (a loss while stopped or disabled, reads after a core
       reset) read 0 on release 1.2 as well, so they could not fail there
       first.
     - medium
     - Every new case first causes an ordinary loss and reads bit 6 as 1,
       then makes its own check.
     - registers run on release 1.2's RTL with the patched bench: all eight
       cases fail at that first read
   * - DR20
     - A reg reset during a ``STATUS`` read: the core completes the read and
       clears the flag while the master receives no data, so one report of a
       loss is lost.
     - medium
     - The clear is defined at the core's completion of a read without
       error. The register map says that a read cut short by a reg reset may
       have cleared the flag, and the bench accepts either value on the next
       read and requires 0 on the one after.
     - registers run, case ``link_lost_reg_reset``, a reg reset in each of
       cycles 0 to 13 of a ``STATUS`` read
   * - EC1
     - Software that polls ``STATUS`` cannot tell that the link dropped
       since its last poll without keeping the ``LOSS_OF_SYNC`` count.
     - medium
     - ``STATUS`` bit 6 latches a counted loss of sync until a ``STATUS``
       read completes without error, made in metal only from spare cells of
       the release 1.2 layout (metal revision 1, release 1.2.1).
     - registers run, cases ``link_lost_*``, each failing on release 1.2's
       RTL with "STATUS bit 6 reads 0 after a loss of sync counted since the
       last read" and passing on the patched RTL and the change's netlists
       (run 27)
   * - RV6
     - The release run is not robust: a whole sign-off of release 1.2 at the
       default thread count failed ``equiv`` on the 20 output port registers
       that the scan stage gives the set-and-clear flop, whose reference
       registers store the complement. The same check alone passes.
     - medium
     - Reproduced (run 24). The sign-off's matching of registers of opposite
       phase depends on the run, so release 1.2's configuration keeps a
       pending row whose reason starts with "tool:", and the equivalence
       tool's proof stands in. Release 1.2.1's reference netlist gives those
       registers the layout's phase and flop, so its check does not rest on
       that matching.
     - run 24; ``equiv`` on the change's configuration (run 27)
   * - RV7
     - Mutant 5 of the sign-off's draw (the buffer write pointer never
       reset) survived one run and was caught in others.
     - low
     - It changes no output. After a core reset the port is offline, and the
       only way out is the link reset, whose first cycle loads every write
       pointer from its region base with priority over any write, while a
       word is stored only once the link is up. A bench assertion holds the
       premise: nothing leaves on the crossbar after a core reset before
       ``link_up`` rises. The mutant passed 96 runs of the sign-off's build
       from all zeros, all ones and six random starts.
     - the bench assertion, seen to fail on a variant that sends with the
       link reset
   * - RV8
     - The trial's configuration copied the modes, ports and crossings of the
       block's own configuration.
     - low
     - Both include one file of modes, macros, ports and crossings.
     - every configuration (runs 24 and 27)
   * - RV9
     - The metal-only stage wrote one nominal SPEF and reported none of the
       router's collateral.
     - low
     - It writes the slow and fast SPEF, times setup and hold on them, and
       lists every net that the router rerouted beyond the touched ones,
       with its wire length before and after.
     - metal-only stage on the change (run 27)

   * - DR21
     - A free ``core_clk`` leaf within 150 um of every spare cluster cannot
       be built: 15 of 44 clusters of run 22 lie 310 to 737 um from any leaf,
       and leaves stand only over sinks. A fault case that fills one leaf
       passes wherever a cluster has several leaves in reach.
     - high
     - The bound holds for the clusters with a ``core_clk`` flop within
       150 um of their centre (31 of 44 on the release 1.3 layout); the others
       are listed with their distances. The fault cases fill every
       qualifying leaf of one named cluster, and every qualifying reset node.
     - spare cell report and its two fault cases (cluster ``c3r2``) in
       ``make signoff`` (runs 29 to 31)
   * - DR22
     - A flop hung on ``reset_core_root_net`` judges the wrong receiver, a
       clock flop holding ``D = Q`` can never fail, a bad input chosen until
       the flop flips fails by construction, and the fast corner alone misses
       the weaker holding driver at slow.
     - high
     - The glitch simulation follows the net through its extracted buffer
       path to the flops at the slow and the fast corner, clock flops with
       ``D`` opposite ``Q``. The bad input is fixed in the script: the driver
       taken to ``sg13g2_buf_1`` and every coupling capacitance times 20.
     - ``make glitch`` and ``make glitch-selftest`` (runs 29 to 31)
   * - DR23
     - A fold-in control at revision 13 and 0 fails on the ``REVISION`` bits,
       so it would also fail with wrong flag logic, and a reference built
       from a patch that the head may drop depends on the head.
     - medium
     - The reference is release 1.2.1's patched RTL from its release commit
       ``cb82ce8``. A second control removes the flag's clear term; the tool
       leaves it undecided within its budget (715 s in run 29), and the bench on that RTL then
       fails at bit 6.
     - ``make fold-in``: the proof and its two controls (runs 29 to 31)
   * - DR24
     - One loaded ``equiv`` pass proves little, and a scan stage that still
       converts inverted output registers would turn a register that the
       synthesis mapping misses, silently.
     - medium
     - The scan stage stops on an output register that stores the
       complement. The register check compares every register's cell kind,
       clear or set and output pin use between the synthesized and the final
       netlists, and a turned copy fails it. ``equiv``'s time and unproved
       points are recorded alone and in a loaded release run.
     - register check and its self-test, the scan stage's phase self-test,
       ``equiv`` alone and in run 31
   * - DR25
     - Nodes sized from the placement estimate and judged on the extracted
       slow load keep no real reserve (a ``buf_2`` 32% over its bound in
       release 1.2.1), and a self-test on release 1.2.1's layout cannot run on
       the head.
     - medium
     - Every node is sized so that its estimate times 1.25 lies within its
       cell's bound, a kept node against its bound less two ``RESET_B`` pins
       and two 200 um wires. The report checks that reserve on the extracted
       load, and its self-test downsizes a kept node in a copy of the head's
       own layout.
     - reset arrival report and its self-test (runs 29 to 31)
   * - RV10
     - The 20 output port registers that reset to one were stored as the
       complement by synthesis and turned by the scan stage, so the
       sign-off's ``equiv`` had to pair registers of opposite phase, which
       failed in a loaded run (record 24). The same held silently for 126
       other registers that reset to one.
     - medium
     - Synthesis maps every register that resets to one, 146 in all, to the
       set-and-clear scan flop storing its value. The scan stage only
       stitches, and the block's own configuration passes ``equiv`` with no
       reference of its own; the pending row ``helena_vce:equiv`` is gone.
     - register check, ``equiv`` alone and in run 31
   * - RV11
     - Release 1.2.1 left 87 free ``core_clk`` leaves and 19 qualifying core
       reset nodes for 44 clusters; its flag's node stood 200 um from its
       cluster.
     - medium
     - Two placeholder sinks per bounded cluster during the clock tree build
       and a core reset node kept per bounded cluster, with two free loads
       each. The spare kit holds what the change of release 1.2.1 used.
     - spare cell report (runs 29 to 31)
   * - RV12
     - The flag's node ``reset_core_1_244`` (``buf_2``) drove 0.078 pF after
       the change, over the 0.059 pF of its cell; the report held every node
       to 0.47 pF.
     - medium
     - Each node is judged on its extracted slow load against its own
       cell's bound.
     - reset arrival report (runs 29 to 31)
   * - RV13
     - The router's estimate names ``reset_core_root_net`` at 0.73 of the
       supply, an estimate that six attempts of one kind did not cure and
       that moved by 0.07 between nearly equal layouts.
     - medium
     - Judged by circuit simulation with the kit's transistor models
       through the tree to its flops (DR22). No flop changes state; the
       pending row ``crosstalk_reset_root`` is closed, and the router's
       figure stays in the record.
     - ``make glitch`` (runs 29 to 31)
   * - RV14
     - The scan shift self-test failed in its default invocation, and the
       views self-test was not run in release 1.2.1.
     - low
     - The checks default to the final netlist, and both self-tests run in
       ``make signoff``.
     - self-tests in runs 30 and 31; on run 29's build after the power breakdown self-test was mended (record 29)
   * - RV15
     - The global route's edges over the adjusted capacity grew from 10 to
       41 in release 1.2.
     - low
     - The over-capacity edges lie on gcell columns under the ``TopMetal1``
       pins' via stacks, where the logic was densest: the repairs, trees and
       spares took the placement's 0.62 to 0.71 at the 90th percentile. The
       placement density is 0.55, and an input port that a repair ties to
       logic gets its buffer back in the route stage.
     - route and ECO stage logs (runs 29 to 31)
   * - RV16
     - The metal-only stage's self-test named cells of the release 1.2
       layout.
     - low
     - The refused changes are picked from the base layout by role, and the
       trial revision change runs on the new base with its proof, its control
       and the check of the base layers.
     - ``make metal-eco-ready`` in ``make signoff`` (runs 29 to 31)
   * - IN1
     - On the synthesis that keeps each register's phase the tree builder
       built the core clock tree of inverters at one thread count, and the
       metal-only stage's ``clock`` edit takes buffer leaves only.
     - low
     - The tree builder is given a list of buffers.
     - clock tree stage log (runs 29 to 31)
   * - IN2
     - The placeholder sinks drew the leaf of the port register ``link_up``
       350 um from it, +0.284 ns from the mean arrival against the limit of
       0.25 ns.
     - medium
     - A leaf that placeholders drew away from a port register goes back
       over its own flops.
     - clock skew report (runs 29 to 31)
   * - IN3
     - The reg reset root of ``sg13g2_buf_16`` and its wire took the delay
       cell ahead of it over its bound (0.028 pF against 0.027), and a delay
       cell has no larger size.
     - low
     - A buffer drives each root behind its delay cells.
     - reset tree stage, reset arrival report (runs 29 to 31)
   * - IN4
     - The metal-only stage's ``clear`` edit refused the nodes kept for spare
       clusters by their names, and the spare cell report read the node
       table's reserve column as the free share of the bound.
     - medium
     - The ``clear`` edit and the report take the kept nodes'
       names, and the reserve column holds the reserve that a kept node must
       leave free.
     - spare cell report (runs 29 to 31)
   * - IN5
     - The power breakdown's self-test cut the instance table at a byte count,
       which fell inside a line on the release 1.3 layout, so the script
       failed on the parse error and not on the missing rows that the
       self-test requires (run 29).
     - low
     - The cut keeps whole lines.
     - power breakdown self-test on run 29's build (record 29), runs 30 and 31

   * - DR31
     - ``u_tx.pcs_word[2]`` resets to one (NOS, ``45BF55BC``, 20 one bits).
       Stored as the complement and driving ``pcs_tx_data[2]`` from ``Q_N``,
       it failed the floorplan check, which took an output only from a
       register's ``Q`` through buffers, 20 times; the sign-off's fault case
       that runs that check then failed on the clean copy, and the 120 um
       distance of those registers went unmeasured.
     - high
     - The rule takes ``Q`` or ``Q_N`` through buffers only and measures the
       distance for both; a copy with an inverter between register and pin
       fails.
     - floorplan check in CI and its self-test, the sign-off's fault case
       ``north_macro_mirrored`` (runs 32 to 34)
   * - DR32
     - Without the synthesis-only view of the set-and-clear flop, synthesis
       stores the complement as a clear flop and an inverter
       (``sg13g2_dfrbpq_1`` has no ``Q_N``), the placement stage stops on
       "not driven by a register through buffers", and no step turns it into
       a ``Q_N`` drive.
     - high
     - The synthesis step turns each such port register into a clear flop
       driving the pin from ``Q_N``, removes the inverter and logs the count,
       before it writes the netlist that later stages take as synthesis.
     - synthesis log (20 output port registers), CI flow through placement
   * - DR33
     - The scan stage's port register check flagged every register that
       drives its pin from ``Q_N`` and would have stopped the floorplan
       stage; reworded as "phase differs from synthesis" it would compare the
       synthesized netlist with itself and could not fail, and its ``q_n``
       fault copy was exactly the new correct form.
     - high
     - A structural check: every functional output from ``Q`` or ``Q_N``
       through buffers only, with fault copies ``Q`` to inverter to pin and
       ``Q_N`` to inverter to pin.
     - scan phase self-test in ``make signoff`` (runs 32 to 34)
   * - DR34
     - The register check's and the scan stage's self-tests built their bad
       copies by turning a register into ``sg13g2_sdfbbp_1``; with none left
       the turning script would stop on a missing cell and ``make signoff``
       fail on a self-test.
     - medium
     - New bad copies: a port register moved from ``Q_N`` to ``Q`` with an
       inverter (the register check fails on its loads) and a register
       turned back into the barred cell (the register check and the barred
       cell check both fail).
     - register check and barred cell self-tests in ``make signoff`` (runs 32
       to 34)
   * - DR35
     - The fold-in proof rewrote ``BASE_REVISION = 8'h13;``, which must stand
       once; at ``8'h14`` the rewrite would fail and ``make signoff`` end with
       "proofs failed" while the sign-off passed.
     - medium
     - The fold-in reads the head's base and metal revision from the RTL and
       rewrites whatever stands there; its control names the ``REVISION``
       bits in which 14/0 and 12/1 differ.
     - ``make fold-in`` in ``make signoff`` (runs 32 to 34)
   * - RV17
     - Release 1.3's synthesis gave the register port's 45 request bits
       (``req_we``, ``req_addr``, ``req_wdata``) no clock gate, so all 91
       ``reg_clk`` flops ran ungated (517 gates against 523). The trigger is
       any register read at ``STATUS`` bit 6: with ``link_lost`` read there
       the synthesis log counts the 45 bits among its small sets (151 bits
       against 106), with it unread, read at bit 31, or with bit 6 taken from
       an existing register they keep their six gates. Synthesis gates those
       bits on their ``reg_req`` term and keeps the rest of the enable
       (``PORT_CHECK`` and the two synchronized levels) as a multiplexer.
     - low
     - The least set that synthesis gates is two bits, not three; the six
       gates come back with ``reg_req`` as their enable, and one more gate
       takes the two bits of ``u_tx.eof_code_next``.
     - synthesis log (SEQ-011: 523 gates for 3,809 bits, 45 keeping a
       multiplexer), clock skew report (runs 32 to 34)
   * - RV18
     - With the output port registers on ``Q_N``, the scan stage joins
       ``Q`` to the next flop's scan input, and timing repair puts buffers or
       delay cells on that path; the register check counted them as loads on
       ``Q`` and failed 20 registers.
     - low
     - A buffer or delay cell whose loads are all scan inputs is no
       functional load.
     - register check after the finish stage (runs 32 to 34)

   * - RV19
     - The timing-driven placement kept inverter pairs of its virtual repair
       between the registers of ``link_up`` and ``xbar_in_ready`` and their
       pins, so those outputs were driven through inverters, against the rule
       of buffers only; the placement stage and the floorplan check passed a
       pair as a buffer.
     - medium
     - The placement leaves the port registers' output nets alone, the
       floorplan check takes no inverter, and the scan stage's port check runs
       on the finish stage's netlist before the GDS merge.
     - floorplan check in CI, port check after the finish stage (runs 32 to
       34)
   * - RV20
     - On the finish stage's netlist the port check failed 35 outputs whose
       path passes delay cells that hold repair put there.
     - low
     - A delay cell counts as a buffer in the port checks, since it neither
       inverts nor adds logic.
     - port check after the finish stage (runs 32 to 34)

   * - RV21
     - The first seeded draw left survivor 7 alive: bit 0 of the second
       fence stage's channel (``u_slow_drain.fence_channel``, bit 3 of 9)
       cleared in the cycle of a link reset. No run placed a link reset on
       a slow-drain entry.
     - low
     - It changes no output. The same link reset clears the stage's step, a
       stage's channel is read only with its step, and in the next cycle
       the stage takes the first stage's channel before a step can reach
       it. A case holds the premise that no fence outlives a link reset. It
       writes a link reset at 18 delays across an entry, three of them in
       the cycle in which the second stage holds the entry's step, and a
       frame on the low-priority channel must then leave at once. The case
       fails on a copy of the RTL whose link reset keeps the fence counts.
     - slow_drain run, case ``fence_across_link_reset``; first draw
       (run 35)
   * - RV22
     - Survivor 13 of the first draw writes storage slot 6 of the receive
       FIFO while the FIFO is full.
     - low
     - It changes no output on a link that keeps the link rules, on which
       the FIFO never fills. The core reads one entry in every cycle and the
       front end writes at most one in an ``rx_clk`` cycle, so the write side
       counted at most 5 of the 16 entries in use. A check bounds the fill
       from the pins: one entry for each received word that can make one (a
       run of VC_RDY as one), one read in each core cycle. It reached 1 and
       may reach 2, which keeps the write side at 8 or fewer. It fails with
       ``rx_clk`` 2% fast. The two ppm cases that fill the FIFO on purpose
       (RV37) switch it off, and the survivor was not drawn again on base
       revision 15's RTL.
     - the FIFO bound in every run but those two cases; first draw (run 35)
   * - RV23
     - Survivor 17 of the first draw leaves bit 1 of the read pointer's
       copy in ``rx_clk`` (``u_rx_fifo.g_rd_sync[1].u_sync.q``) without
       its reset.
     - low
     - It changes no output. The flop takes its synchronizer's first flop,
       held at 0, at the first ``rx_clk`` edge of the write side's reset,
       which ends only two edges after its input rises, and the pointer
       copy feeds only the full flag, which the FIFO never needs on a link
       that keeps the link rules (RV22).
     - the FIFO bound (RV22); first draw (run 35)
   * - RV24
     - Survivor 27 of the first draw leaves the ``SD_THRESHOLD`` decode
       flag (``u_csr.at_sd_threshold``) without its reset. No run placed a
       core reset on an ``SD_THRESHOLD`` access.
     - low
     - It changes no output. Every access loads the decode in the cycle in
       which the core takes it, and only the access sequence that starts in
       the next cycle reads it, while a core reset returns that sequence to
       idle. A case lands a core reset in each of 24 cycles of an
       ``SD_THRESHOLD`` write and requires the next write, of ``SD_AGE``, to
       leave ``SD_THRESHOLD`` at its reset value. It fails on a copy whose
       flag holds from the interrupted access until an access completes.
     - resets run, case ``decode_across_core_reset``; first draw (run 35)
   * - RV25
     - Survivor 91 of the first draw sets ``u_tx.discard`` on an underrun
       whether or not a crossbar frame is in transfer.
     - low
     - It changes no output. An underrun needs the store empty before the
       link frame's EOF, and the crossbar frame's last word stays in the
       store until it is sent, so an underrun happens only while that frame
       is in transfer. A check in every run holds the premise at the pins:
       a link frame whose crossbar frame ended before the cycle that chose
       the link word carries every word of it. It fails on a copy whose
       store drops the last word of each frame.
     - the underrun check in every run; first draw (run 35)
   * - RV26
     - Survivor 11 of the second draw leaves the stop state
       (``u_clock_ctrl.state``) without its reset.
     - low
     - It changes no output. The state takes its next state on the
       free-running clock during a core reset, with the stop synchronizer
       held at 0, and is back in ``STOP_RUN`` within five cycles, while
       every flop that reads it is in the same reset. A check in every run
       holds each core reset to its minimum of 34 ``core_clk`` cycles and
       fails with resets of 32.
     - the reset length check in every run; second draw (run 35)
   * - RV27
     - Survivor 14 of the second draw holds bit 2 of the read pointer's
       copy in ``rx_clk`` (``u_rx_fifo.g_rd_sync[2].u_sync.meta``) at 0.
     - low
     - It changes no output. It raises the full flag only with 9 or more
       entries in use as the write side counts them, and the write side
       counts 8 at most while the FIFO bound holds (RV22).
     - the FIFO bound (RV22); second draw (run 35)
   * - RV28
     - Survivor 18 of the second draw enables the class map's read during
       its writes, so the acknowledge of a class map write returns the
       written entry in ``reg_rdata`` where the RTL returns the entry last
       read.
     - low
     - None in the bench. The register port defines ``reg_rdata`` for a
       read only (*Helena-VCE interface*, "Register port"), so no case
       written from the specification can fail on it. The classifier takes
       the macro's output only in the cycle after its own read, before a
       write can land. The survivor stays until the specification defines
       ``reg_rdata`` for a write.
     - open; second draw (run 35)
   * - RV29
     - Survivor 99 of the second draw leaves the scheduler's first read
       stage flag (``u_scheduler.s1_valid``) without its reset.
     - low
     - It changes no output. The flag takes the issue term, which is 0
       while the core is in reset, at the first edge of the gated clock,
       which runs during a core reset because the root gate's enable resets
       to 1. The reset length check holds the reset to its 34 cycles.
     - the reset length check in every run; second draw (run 35)
   * - RV30
     - Survivor 100 of the second draw returns the register sequence from
       its wait for the class map to the request state, so each class map
       access is made two or three times.
     - low
     - It changes no output. Each repeat takes the access fields as they
       stand and runs within three core cycles of the core's acknowledge,
       while the fields of a new access reach the core only after the
       request level has fallen and risen again through two ``core_clk``
       synchronizers. A case meets a class map write with a stop in 15 ns
       steps just after a class map read, so that in some trials the core
       takes the write's fields and refuses it, and the entry must keep its
       value. It fails on a copy that repeats every class map access 64
       cycles later.
     - registers run, case ``cmap_write_after_read_at_stop``; second draw
       (run 35)
   * - RV31
     - Survivor 5 of the third draw loads ``req_addr`` of the register port
       in every state while the synchronized acknowledge is low and the
       core available, not only when the request is checked.
     - low
     - It changes no output. The master holds the request fields from the
       rise of ``reg_req`` to the rise of ``reg_ack``, and the core copies
       them once, when its synchronized request rises, so the extra loads
       write the same values. A check in every run holds the master to the
       handshake and fails with a master that changes ``reg_wdata`` a cycle
       into its request.
     - the request field check in every run; third draw (run 35)
   * - RV32
     - Survivor 6 of the third draw saturates the owed credit returns of a
       channel at 59 instead of 63.
     - low
     - It changes no output. Only 64 returns owed on one channel reach the
       saturation, and each return is a frame received with that channel's
       tag since the last link reset, of which a neighbor holds at most
       ``TX_CREDIT``, 32 at most. A check in every run bounds the returns
       owed from the pins (SOFs received less VC_RDY sent, 20 at most) and
       fails when 40 empty frames beyond the credit arrive during a long
       transmit frame.
     - the owed return bound in every run; third draw (run 35)
   * - RV33
     - Survivor 7 of the third draw writes storage slot 5 of the receive
       FIFO in every ``rx_clk`` cycle in which the write pointer rests on
       it.
     - low
     - It changes no output. The read side takes a slot only after the
       synchronized write pointer has passed it, and after a write side
       reset its one read before the hold takes a slot below the old
       pointer, while the write pointer has returned to 0. A case cuts a
       frame with an rx reset at 20 word positions, so that the last read
       before the hold meets every slot, and each word that leaves must be
       the one received. It fails at slot 0 on a copy that writes every
       slot without the write enable.
     - errors run, case ``rx_reset_across_fifo``, and the FIFO bound; third
       draw (run 35)
   * - RV34
     - Survivor 24 of the third draw leaves the slow-drain table's pending
       insertion (``u_slow_drain.insert_pending``) without its reset.
     - low
     - It changes no output. The comparator is idle during a core reset, so
       it takes a pending insertion at the first edge of the gated clock and
       clears it, while the entries it would write are held in reset. The
       reset length check holds the reset to its 34 cycles.
     - the reset length check in every run; third draw (run 35)
   * - RV35
     - The draws of ``helena_vce_sp`` leave the same mutants of the shared
       modules alive, numbered apart: 107 of its own draw (RV2), 7, 13, 16
       and 91 of the first, 10, 14, 19, 99 and 104 of the second, and 5, 6,
       7 and 23 of the third.
     - low
     - The premises are those of RV2 and RV21 to RV34, since the modules
       and their mutated lines are the same on both levels (the receive
       FIFO's slots 6 and 5 included). The bench is the same on both
       levels, and its checks and cases pass on ``helena_vce_sp``. Survivor
       19 of its second draw stays open as RV28.
     - the checks of RV21 to RV34 on ``helena_vce_sp``; its four draws
       (run 35)
   * - RV36
     - Survivor 5 of the sign-off's own draw on ``helena_vce_sp`` leaves the
       writer's pointers (``u_buf_write.write_pointer``) without their
       reset. It changes no output: a link reset loads each pointer from
       ``REGION_BASE`` in its first cycle, and a pointer is read only at a
       frame's first word, which the writer takes only with the port active,
       after a link reset.
     - low
     - The bench checks at the macro pins, in every run, that no buffer
       macro is written between the end of a core reset and the rise of
       ``link_up``; an RTL copy whose writer writes in the first cycle after
       the reset fails it.
     - the pin check in every bench run of both levels (runs 37 and 38; the
       sign-off's draw of run 38 lists the survivor)

   * - DR26
     - A frame that starts just before its region wraps broke the four-macro
       rotation of ``helena_vce_sp``: with a frame buffer of 535 words and a
       credit of 4 (region 0 to 2139), words 2138, 2139, 0, 1, 2, 3 land in
       macros 1, 1, 0, 0, 1, 1, so the first read meets two writes and the
       first word leaves at cycle 21 with a late synchronizer resolution.
       Credits 3, 4, 11 and 12 give a two-cycle wait, and the latency run used
       regions of credit 1, which never wrap this way.
     - high
     - Each region starts on a multiple of 8 words and its end is rounded up
       to one, at most 7 words a region with the same credit; a write of a
       base off the rule is refused.
     - the latency run's case of a region of credit 4 at every start position
       of the rotation at its wrap, with a late synchronizer resolution, on the
       RTL and both netlists of both levels (19 cycles; run 37)
   * - DR27
     - "A read waits at most two cycles and the burst refills the skid buffer"
       failed: a wrap at credit 6 put four consecutive writes in macro 0, and a
       read that had waited once stayed one step behind the writer for the
       rest of its frame, at exactly one entry per two cycles, so the lost
       words were never refilled.
     - medium
     - Aligned regions and entry writes bound the wait at one cycle; the skid
       buffer keeps the reader two words ahead before a wait.
     - the regions run's frames of every length back to back over wrapping
       regions, with no gap inside a crossbar frame (99.99%), and the bench's
       check that no buffer macro is written in two cycles in a row, the
       premise of a read waiting one cycle at most (run 37)
   * - DR28
     - Writing each word alone as a masked 64-bit write costs 110.92 pJ against
       58.92 pJ a word on the two-port macro (typical Liberty); with one read
       per two words the derivative would spend about 49.6 pJ more per word
       carried.
     - medium
     - The writer holds an even word one cycle and writes whole entries
       (101.4 pJ a word with the reads), the reader takes a held word from the
       holding register, and a half entry is written with the mask only at
       frame ends. The implementation page derives the power estimate.
     - the power estimate of the implementation page (section "Power
       estimate") and the sign-off's power at the bench workload on
       ``helena_vce_sp`` (run 37)
   * - DR29
     - One ``sg13g2_buf_8`` driver for the macro clock pin plus one leaf per
       eight capture flops gives 1 + 64/8 = 9 loads on the single-port macro,
       over the fanout limit of 8; an added stage on the flop side pushes the
       clock lead toward its 0.3 ns bound over capture flops spread along
       763 um.
     - medium
     - Two drivers beside ``A_CLK`` on one parent; the lead of 0 to 0.3 ns is
       measured again.
     - the sign-off's electrical check and the clock skew script's lead of each
       macro over its capture flops on ``helena_vce_sp`` (run 37), and the
       fault case ``capture_clock_late``
   * - DR30
     - The register map told software that ``STATUS`` bit 6 is present from
       ``00001201`` and from base revision 13; the derivative has the bit but
       reads base revision 10, so software that follows the rule would ignore
       its flag.
     - medium
     - The register map keys every feature on ``ID`` as well as
       ``REVISION`` (*Helena-VCE interface*, section "Levels"); bit 6 is
       present on the derivative from its first revision.
     - the registers run's checks of ``ID``, ``REVISION`` and ``STATUS`` bit 6
       on both levels (runs 36 and 37)
   * - SP1
     - The plan had the reader take a word that is still held from the
       writer's holding register. The reader stays one word behind the writer
       so that the close can still mark the last word, and the writer writes
       an entry in the cycle in which it counts the odd word, so every word
       that the reader may take is already in a macro.
     - low
     - No bypass is built, and the hold adds no cut-through latency (18
       cycles, 19 with a late resolution, as on ``helena_vce``).
     - the latency run on both levels (runs 36 and 37)
   * - SP2
     - A frame closed by the next frame's SOF leaves its held even word to be
       written at the close, in the same cycle as that next frame's odd first
       word; where both fall in one macro, that macro would be written twice,
       or in two cycles in a row, and a read could wait twice.
     - medium
     - The first word's write waits one cycle with its data and row held.
     - open: the bench does not reach this case. The errors run's frames cut
       by the SOF of a frame on their own channel after 2 to 11 words close
       their frame a cycle earlier, and an RTL copy without the wait passes
       every run, so the case seems to need a SOF at the writer without the
       close before it, which the front end may never give. Until that is
       proved or reached, the wait stays, covered only by the bench's check
       that no macro is written in two cycles in a row
   * - SP3
     - The single-port macros stand in a generate scope of their own
       (``u_buffer.g_single_port.g_macro[k]``), since keeping the two-port
       macros at module scope is what leaves ``helena_vce``'s netlist as it
       was; the plan named one path for both levels.
     - low
     - The layout scripts and the bench find the buffer macros by their cell
       and by the ``g_macro`` index, not by the full path.
     - ``helena_vce``'s synthesized netlist equal to release 1.4's and its
       final DEF digest (run 36)
   * - SP4
     - On the smaller die the core reset root, sized with the estimate
       factor, had to drive 0.536 pF, over the largest buffer's bound, and
       some nodes were over it once their loads took their sizes; the least
       core reset delay at the fast corner was 0.628 ns at placement against
       the domain's budget of 0.68 ns.
     - medium
     - The reset tree builder gives a root or node over the bound a node of
       its own or a sibling on its parent's net, and the core root of
       ``helena_vce_sp`` takes a delay cell ahead of it. ``helena_vce``'s
       trees and final DEF are unchanged.
     - the reset arrival report on ``helena_vce_sp`` (run 37) and the final DEF
       digest of ``helena_vce`` (run 36)
   * - SP5
     - With the class map low at the west of the spine, its read to the
       classifier missed by 8 ps at placement.
     - low
     - The class map stands halfway up the spine, one channel west of the
       descriptor SRAM.
     - placed and sign-off timing of ``helena_vce_sp`` (run 37)
   * - SP6
     - The fault case that weakens one macro's capture leaves took the
       derivative's lead to 0.309 ns against the bound of 0.3 ns, too close to
       fail on every layout.
     - low
     - The fault also weakens that macro's east clock driver, which feeds only
       capture leaves: 0.599 ns.
     - the fault case ``capture_clock_late`` (run 37)
   * - SP7
     - The plan review put the cost of writing each word alone at about 5 mW
       at the bench workload; the buffer carries about 16.9 million words a
       second there (run 32's macro power at the two-port energies), so the
       cost is 0.94 mW, and the entry writes save 0.10 mW against
       ``helena_vce``'s macros.
     - low
     - The estimate of the implementation page takes the workload's word
       rate.
     - the sign-off's power on ``helena_vce_sp`` (run 37)
   * - SP8
     - After the top split, the stamps of synthesis and equivalence did not
       hash ``rtl/vce_top.svh``, which no file list names, the metal-only
       stage's trial patch no longer applied, and the design file of the
       derivative named ``helena_vce``'s constraints.
     - medium
     - The stamps hash the headers beside the RTL, the trial patch is made
       against the split top, and the design file names the derivative's
       constraints.
     - ``make metal-eco-ready`` and the early sign-off in ``make signoff``
       (runs 36 and 37)
   * - SP9
     - The power estimate counted the macros' accesses only. The mask and
       data pins of the single-port macro draw power at every edge, enabled or
       not, and the writer set the mask from each cycle's write and loaded
       the write data every cycle, so the 32 lower mask bits of all four
       macros toggled in about three cycles of four: 29.92 mW at the bench
       workload against the goal of 28.0 mW (run 37).
     - high
     - The mask rests at both halves and leaves them only for a half entry,
       and the write data register loads only the odd word that is written.
     - the sign-off's power on the same flow, 27.37 mW (commit ``797c549``),
       and run 38

   * - RV37
     - With ``rx_clk`` 100 ppm faster than ``core_clk`` and gaps of about 40
       owed VC_RDY and one IDLE, every word of the gap took a FIFO entry, the
       FIFO filled after about 105,000 cycles, and the write side dropped a
       data word without a trace: the frame left good and one word short. A
       dropped VC_RDY or delimiter would have lost a credit or merged two
       frames.
     - high
     - VC_RDY received in a row make one entry with a count for each channel,
       and a VC_RDY leaves IDLE recognized, so each gap of six ordered sets
       leaves two words without an entry. Where the FIFO fills all the same, a
       data word that finds fewer than two entries free is dropped and its
       frame closes bad (EOFa, ``RX_FORMAT_ERRORS``); any other lost word is
       marked by a cut that counts a format error and starts a link reset in
       the active state.
     - ppm run, cases "rx_clk 100 ppm fast with returns filling every gap"
       (230 frames) and the same at 200 ppm (120 frames), "gaps of fewer than
       six ordered sets, rx_clk 5000 ppm fast", "unknown words filling the
       FIFO", "a burst of unknown words at rx_clk 16 times core_clk" and "runs
       of VC_RDY on one channel"
   * - RV38
     - Frame A cut by IDLE or NOS, six or more VC_RDY, then frame B cut by
       IDLE: the front end's pending register stayed one entry behind through
       the gap, and the cut of B replaced B's last data word, still pending,
       so B left one word short, and a frame of one word never left.
     - medium
     - A cut that finds a data word pending writes it with the cut as one
       entry (type 7). The FIFO leaves the next cycle without an entry, in
       which the classifier closes the frame after storing the word.
     - errors run, case "two cut frames with returns between them" (B of 1
       to 60 words, cut by IDLE or NOS)
   * - RV39
     - A destination entered in the slow-drain table, then ``SD_CONTROL``
       written between two of its frames: the frame stored on its class
       channel and the one redirected could pass each other, in either
       order of the change, because the lookup redirected only while the
       enable was set and no fence covered the change.
     - high
     - The lookup redirects every frame of a valid entry whatever the enable
       says; the enable gates insertions alone.
     - slow_drain run, case "slow-drain order across SD_CONTROL.enable"
       (both orders)
   * - RV40
     - A reg reset during a class map access that waited for the clear after
       a core reset: the port raised the next request while the core still
       executed the lost access, and the core answered it with the lost
       access's result, so an ``ID`` read returned 0 and a write did not
       land (7 of 16 timings).
     - high
     - The core drops the reply of an access whose request fell before it
       was done and goes idle, so the new request is executed and answered
       with its own result.
     - resets run, cases "reg reset during a class map access waiting for
       the clear" and "reg reset as the request crosses to the core"
   * - RV41
     - The first form of the VC_RDY runs kept them in a register of their
       own on ``rx_clk`` and the counts in a register of the port monitor:
       65 flops more, and 28.10 mW on ``helena_vce_sp`` at the bench
       workload against the goal of 28.0 mW (sign-off power check on the
       layout of commit ``28a0e93``).
     - medium
     - A run grows in the front end's pending register, which a run never
       shares with another entry, and the credits take the counts as the
       entry leaves the FIFO.
     - the sign-off's power on ``helena_vce_sp``

   * - RV42
     - Survivor 12 of the sign-off's draw on ``helena_vce`` (13 on
       ``helena_vce_sp``) holds ``u_rx_fifo.word_lost`` at 0 as the
       condition of the marked cut in the write entry's logic.
     - low
     - None found. In the netlist that the mutant check builds, the mutant
       changes only bit 3 of the marked cut that reports a lost word, which
       then takes the offered entry's bit 3. No unit reads bit 3 of a cut:
       the classifier reads it of an EOF (the loss of a stored word) and of
       a SOF, and counts a cut by bit 0, which the port monitor also reads.
       The twelve runs gave the same logs with and without the mutant, but
       the check's proof did not decide within its limit.
     - ppm run, case "a burst of unknown words at rx_clk 16 times core_clk",
       which fails on a copy of the RTL without the marked cut
   * - RV43
     - Survivor 14 of the sign-off's draw on ``helena_vce_sp`` leaves the
       first flop of the write pointer's bit 4 synchronizer on
       ``core_clk`` (``u_rx_fifo.g_wr_sync[4].u_sync.meta``) without its
       reset.
     - low
     - It changes no output. A core reset holds the FIFO's write side in
       reset with its pointer at 0 while ``core_clk`` runs, so the flop takes
       0 at the first edge of any reset that spans an edge. A stale 1 could
       last one cycle after a reset shorter than a cycle, which the
       specification does not support, and in that cycle the read side is
       held and only the flag that both pointers are zero reads it, which
       the release of the hold needs 16 windows later. The same mutant was
       proved equivalent on ``helena_vce``.
     - the reset length check in every run (RV26)
   * - RV44
     - ``SD_AGE`` 1 and a destination entered in ``SD_ENTRY[0]`` in the
       first cycle of an ageing unit: the entry stayed valid, redirecting
       its destination, until the unit count wrapped after 65,536 units,
       because the expiry written was a cycle old and equal to the current
       unit, and the first slot is compared in that cycle against its old
       expiry. A renewal took the same path.
     - high
     - The expiry register adds the unit step of the next cycle, so an
       entry's expiry is the unit of its write plus ``SD_AGE`` in every
       cycle, in any slot and at any table size.
     - sd_table run, case ``table_age_one_sweep`` (entries and renewals at
       64 offsets, in ``SD_ENTRY[0]`` and ``SD_ENTRY[1]``)
   * - RV45
     - ``SD_AGE`` written from 0 to 1, reaching the core in the cycle in
       which a destination is entered in ``SD_ENTRY[0]``: the entry stayed
       valid until the unit count wrapped, because its expiry took the old
       ``SD_AGE`` and so the current unit, whose compare of the slot had
       passed, while the flag of a life already over took the new value and
       was clear. A renewal took the same path.
     - high
     - The flag is a register loaded beside the expiry from the same
       ``SD_AGE``, so a life written as ``SD_AGE`` changes is that of the
       old value or of the new one, within its bounds.
     - sd_table run, case ``table_age_change_sweep`` (entries and renewals,
       the write swept across the register crossing in steps under a cycle,
       in ``SD_ENTRY[0]`` and behind a filler)

Findings of later work that changes the architecture are added to this table
with new ids, in the same form.
