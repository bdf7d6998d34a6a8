21 trial metal revision
=======================

The metal-only stage was tried on the release 1.2 layout with spare cells,
decaps and revision tie partners (the flow of commit ``2f0e5bf``, rebuilt in
the working copy of commit ``5e5c93d``). The change, ``eco/trial_revision``,
sets the metal revision field of ``REVISION`` from 0 to 1. Its edit script
moves the load of bit 0 from the revision tie to the tie of the other value
beside it::

   move_loads u_csr.g_metal_revision[0].u_bit.g_low.u_cell/L_LO spare_revision_0_tiehi/L_HI

and its patch sets the default of ``METAL_REVISION`` in ``helena_vce`` to
``4'd1`` in a copy of the RTL. ``make metal-eco`` made the change in 83 s::

   metal_eco: 226456 instances in the base
   metal_eco: line 2: _36005_/A2 from u_csr.g_metal_revision\[0\].u_bit.value to eco_trial_revision_1
   metal_eco: 2 nets touched: eco_trial_revision_1 {u_csr.g_metal_revision\[0\].u_bit.value}
   metal_eco: every instance as in the base
   metal_eco: 0 antenna violations, 0 router violations
   timing: extracted, setup: worst slack max 1.076, tns max 0.000
   timing: extracted, hold: worst slack min 0.133, tns min 0.000

The first attempt stopped at the connection with ODB-0369, because the
spares' ``dont_touch`` mark on the partner tie also forbids a reconnection.
The stage now lifts the mark on the cells and nets of each reconnection and
puts it back (commit ``0ec6004``). Run again with the partner's name as the
layout gives it (``df4a5df``), and again after the spares' last commit
(``9c3263f``) was merged, which left the final DEF unchanged byte for byte,
the stage wrote the same DEF, netlist and parasitics each time.

Equivalence
-----------

``make metal-eco-equivalence`` proved the change's netlist equal to the
patched RTL in 31 s, with the base's synthesis stages as hints (exit 0). As a
control, ``make metal-eco-equivalence-control`` ran the same proof on the
base's netlist, which must fail. It did, in 2 min 41 s (``equivalence: exit
1``), and the one output that it found to differ was ``reg_rdata[0]``, the
read data bit of the changed revision bit.

Sign-off
--------

``signoff run signoff/helena_vce_trial.toml --only
slack,clocks,electrical,lvs,drc,antenna,frozen,routing --out build/so-trial``
judged the change's DEF, netlist and GDS, with the ``[frozen]`` table holding
the base layers, clock tree, ports, pins, pin order and outline against the
base DEF::

   PASS  antenna      1 of 1 items passed, 68 s
   PASS  electrical   19 of 19 items passed, 149 s
   PASS  slack        39 of 39 items passed, 158 s
   PASS  frozen       6 of 6 items passed, 198 s
   PASS  clocks       22 of 22 items passed, 501 s
   PASS  lvs          12 of 12 items passed, 1035 s
   PASS  routing      6 of 6 items passed, 1823 s
   PASS  drc          3 of 3 items passed, 3011 s
           note: density was not checked
   figures: wire_length_um=2.9547e+06 period_ns=9.411 setup_slack_ns=1.0501 hold_slack_ns=0.11218
   SIGNOFF PARTIAL helena_vce_trial (not signed off): 8 passed

The ``frozen`` figures are ``cells_added`` 1, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 3. The three
nets are the two that the change touched and ``net7005``, a branch of the
``scan_en`` tree whose wire the detailed router moved aside, which is still a
change in metal. The one cell counted as added is the partner tie, which had
no connection in the base netlist (``sg13g2_tiehi spare_revision_0_tiehi
();``). In the DEF it has the same master, place and orientation in both, and
the ``base_layers`` item found no change.

Base layers
-----------

``make base-layers`` compared the change with the base:

.. list-table::
   :header-rows: 1

   * - Compared
     - Base
     - Change
     - Difference
   * - DEF components
     - 226,456
     - 226,456
     - 0 added, 0 removed, 0 changed
   * - Activ (1/0) shapes
     - 8,199,902
     - 8,199,902
     - XOR 0
   * - GatPoly (5/0)
     - 6,737,304
     - 6,737,304
     - XOR 0
   * - Cont (6/0)
     - 15,379,563
     - 15,379,563
     - XOR 0
   * - pSD (14/0)
     - 1,247,113
     - 1,247,113
     - XOR 0
   * - NWell (31/0)
     - 898,616
     - 898,616
     - XOR 0
   * - DigiBnd, SRAM, Recog.diode, prBoundary
     - 391,480, 318,528, 24, 226,629
     - 391,480, 318,528, 24, 226,629
     - XOR 0

Ten layers outside the interconnect carry shapes or texts, and every polygon
on them is equal. TEXT (63/0) holds texts only, and texts are not compared. ``make base-layers-selftest`` on the same base failed both
damaged copies: ``spare_c0r0_inv_1_0`` resized to ``sg13g2_inv_2`` (XOR 3 on
Activ, 3 on GatPoly, 21 on Cont) and a ``sg13g2_buf_1`` added (XOR 4 on
Activ), each also on its DEF component, while the base merged again from its
own DEF passed. It had failed the same two copies of the release 1.1 layout.
``make metal-eco-selftest`` refused a change that moves one logic inverter's
input onto another inverter's output and one that names a missing pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 1.2 layout)
     - Trial change
   * - instances
     - 226,456
     - 226,456
   * - nets
     - 38,289
     - 38,290
   * - vias in the GDS's top cell
     - 428,914
     - 428,916
   * - setup slack in the flow, extracted (ns)
     - +1.076
     - +1.076
   * - hold slack in the flow, extracted (ns)
     - +0.133
     - +0.133
   * - sign-off setup slack (ns)
     - not run on the base
     - +1.050
   * - sign-off hold slack (ns)
     - not run on the base
     - +0.112
   * - DRC, LVS, antennas, router markers
     - not run on the base
     - 0, clean, 0, 0

Not run on the trial: the bench on the patched RTL and the gate-level runs,
power and drop, the crossings, structure and
``equiv`` checks of the sign-off, and the project's scan and reset checks. The
metal density was not checked, as for the release. The trial is not released,
and none of its outputs is committed.

On the release layout
---------------------

The trial was made again on the layout of run 22 (commit ``1fcb542``), in
the build of that run, with ``make metal-eco-signoff TOOL_THREADS=4``, and
``make base-layers-selftest metal-eco-selftest`` after it::

   metal_eco: line 2: _36005_/A2 from u_csr.g_metal_revision\[0\].u_bit.value to eco_trial_revision_1
   metal_eco: every instance as in the base
   metal_eco: 0 antenna violations, 0 router violations
   timing: extracted, setup: worst slack max 1.058, tns max 0.000
   timing: extracted, hold: worst slack min 0.137, tns min 0.000
   base_layers: DEF components: base 226849, ECO 226849, 0 added, 0 removed, 0 changed or other
   base_layers: PASS every component and every layer below Metal1 as in the base
   equivalence: exit 0
   equivalence: exit 1
   metal-eco: the base's netlist differs from the patched RTL, as it must
   PASS  antenna      1 of 1 items passed, 55 s
   PASS  electrical   19 of 19 items passed, 132 s
   PASS  slack        39 of 39 items passed, 140 s
   PASS  frozen       6 of 6 items passed, 167 s
   PASS  lvs          12 of 12 items passed, 878 s
   PASS  clocks       22 of 22 items passed, 2393 s
   PASS  drc          3 of 3 items passed, 3103 s
   PASS  routing      6 of 6 items passed, 3227 s
   base-layers: self-test pass: resize: base_layers: FAIL 4 differences from the base
   base-layers: self-test pass: buffer: base_layers: FAIL 6 differences from the base
   metal-eco: self-test pass: both changes were refused

The first ``equivalence`` line is the trial's netlist against the RTL with
the metal revision at 1, the second the base's netlist against the same RTL,
which must fail. The sign-off's setup and hold on the trial are +1.054 and
+0.107 ns, as on the base. The ten layers below Metal1 that the GDS holds
(Activ, GatPoly, Cont, pSD, NWell, the SRAM and digital boundary marks, the
diode mark, texts and the cell boundaries) are equal by XOR; the resized
inverter shows on Activ, GatPoly and Cont and the added buffer on Activ. The
DRC ran the kit's main deck and its extra rules. The checks named above as not
run on the first trial were not run on this one either.
