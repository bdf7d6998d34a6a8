20 clock and reset nets against crosstalk, reset tree bound and budgets
=======================================================================

``make finish crosstalk TOOL_THREADS=4`` on commit ``806a13a``, then
``signoff run signoff/helena_vce.toml --only slack,clocks,electrical,power``
and ``make clock-skew reset-arrivals reset-arrivals-selftest`` on the sign-off's
parasitics. The same steps ran first on ``4804208``, the release 1.2 netlist
with the flow of release 1.1, which is the "before" column below. Only these
sign-off groups ran; DRC, LVS, antennas, the drop, the bench and equivalence
were not run on this layout. The layout was first built on ``ef1a4f4``, and
the commit named above, which adds only a guard to the reset tree stage, gave
the same DEF byte for byte.

The router's repair estimates how far switching neighbours could move each
net ahead of a clear or set pin, and on the flow of release 1.1 it named the
core reset's root net::

   [WARNING RSZ-9971] Switching neighbours could flip 1 net(s) ahead of set or
   reset pins: reset_core_root_net may move by 0.63 of the supply.

``make crosstalk`` now lists every clock and reset tree net of the routed
layout with its coupling, and every net that the router names. The clock
trunks and the top three levels of each reset tree were given a routing rule
of double width and double spacing. The router still names the core root's
net, now at 0.73, and a first-level net of the reg tree that runs 1.6 mm along
the register port's read data registers, at 0.70::

   crosstalk: 1589 clock and 806 reset tree nets, largest coupled share 0.674
   (clknet_leaf_123__00739_); the router flags 2 nets, worst
   reset_core_root_net at 0.73 of the supply

Two further attempts were taken back. With the upper reset nets free of
``dont_touch``, the repair buffered them and the router named no net, but it
also strung buffers along the trees (a chain of 20 ahead of
``u_buffer.capture_data[128]``, which the reset arrival report failed). With
the sinks of each first-level buffer held within 150 um, the reg tree's long
net moved up one level, three nets were named (0.70 at worst) and global
routing had 52 edges over the adjusted capacity.

The reset tree builder now splits a group while its load, estimated as a star
of wires from its centre, is over the 0.47 pF bound of the largest buffer, and
fails the stage where a node is over it after sizing or legalization. The core
tree gained a sixth level and the reg tree a third, and the largest node load
on the extracted layout is the core root's 0.287 pF. The reset arrival report
now fails a node over the bound and a least delay at the fast corner under the
domain's minimum-delay budget. It failed the layout of ``4804208``::

   FAIL fast u_reg_reset: least delay 0.377 ns ..., under the minimum-delay budget of 0.880 ns
   FAIL fast u_rx_frontend.u_path_reset: least delay 0.469 ns ..., under the minimum-delay budget of 0.580 ns
   FAIL fast u_rx_frontend.u_rx_reset: least delay 0.228 ns ..., under the minimum-delay budget of 0.580 ns

Delay cells ahead of the roots (two for reg and rx, one for rx path) meet the
budgets. The chain limit of the report counts these cells, since the reg
domain's chain of three levels and two delay cells had failed it. The self-test
failed on a bound of 0.2 pF and on a budget of 3 ns, as well as on its spliced
and cut copies.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Run 20
   * - sign-off setup, hold (func, worst corner)
     - +0.979, +0.123 ns
     - +1.018, +0.106 ns
   * - flow finish setup, hold
     - +0.978, +0.135 ns
     - +1.022, +0.136 ns
   * - recovery, removal (func, slow)
     - +6.472, +0.786 ns
     - +6.102, +1.828 ns
   * - recovery, removal (func, fast)
     - +7.925, +0.280 ns
     - +7.808, +0.732 ns
   * - least reset delay at fast, core, rx path, rx, reg
     - 0.704, 0.469, 0.228, 0.377 ns
     - 0.798, 0.696, 0.682, 0.909 ns
   * - largest reset tree node load (slow, extracted)
     - 0.334 pF
     - 0.287 pF
   * - nets that the router names, worst estimate
     - 1, 0.63
     - 2, 0.73
   * - global route, edges over the adjusted capacity (route, eco)
     - 39, 32
     - 29, 28
   * - router markers after the ECO stage
     - 0
     - 0
   * - core skew and insertion (slow, project's script)
     - 0.314, 1.816 ns
     - 0.320, 1.733 ns
   * - power at the bench workload
     - 26.17 mW
     - 26.19 mW
   * - standard-cell area of the routed layout
     - 682,692 um2
     - 676,964 um2

The router's estimate was not brought under the figure of release 1.1, and
the two nets stay named. The sign-off has no crosstalk check, so neither the
glitches nor the delay that neighbours add are judged by it. The area is the
router's design area less the macros.

With the spare cells and decaps merged (commit ``5b735a5``), ``make crosstalk``
names one net, ``reset_core_root_net`` at 0.73 of the supply; the reg tree's
net is no longer named. Four further layouts on a branch that was not merged
tried to cure it. A ``sg13g2_buf_16`` repeater at 0.6 of the way to each
child of a reset root more than 1 mm away, with groups split while they span
more than 800 um, took the core root net from 285 to 158 fF of wire and off
the list, but named ``reset_reg_2_2_net`` at 0.68 instead and doubled the
global route overflow to 58 and 65 edges (route, ECO stage). Triple spacing on
the long nets left two nets named at 0.67 and 0.63, since the wires that
cross them on the layer below couple to them whatever the spacing. Splitting
at every level made the core tree eight levels deep, one more than the reset
arrival report allows. The estimate moved between 0.63 and 0.70 on nearly
equal layouts. The release keeps the layout above, with the one net named.
