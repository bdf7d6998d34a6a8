02 first placement
==================

The flow through detailed placement on commit ``20a001c`` (32 table entries),
without clock trees or timing repair.

- Outline from the measured area: core = (596,001 + 2,237,732) / 0.53 +
  84,100 = 5,430,767 um2, die 2977.28 x 1860.86 um.
- Utilization 52.87% at the start and 55.19% once placed, both without the
  keep-out.
- S1 stays raised above the keep-out: joining the south row would need about
  3.11 mm of core with 20 um gaps.

Timing at detailed placement, ideal clocks::

   timing: setup, slow corner: worst slack max 0.532, tns max 0.000
   timing: hold, fast corner: worst slack min -0.389, tns min -6.323

The worst setup path runs from ``xbar_in_valid`` through an ``sg13g2_buf_1``
port buffer into 0.14 pF to ``u_tx.store[1][11]``. Every hold miss is at the
descriptor SRAM's ``A_DIN`` and ``A_ADDR``, which the clock tree stage and its
hold repair must cover. Placement congestion was 1.04 of capacity in the top
1% of bins; a placement density of 0.45 lowered it to 0.94 but cost 0.6 ns of
setup, so 0.62 was kept. Equivalence of the placed netlist with the RTL
passed, and the early sign-off run was SIGNOFF PARTIAL with the constraint
checks passing.
