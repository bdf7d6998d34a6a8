Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Times are in ns at the slow corner for setup and the fast corner for
hold. Area is the standard-cell area in um2 (Liberty area, macros excluded).
The record of each run is under ``runs/records``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - 01 table size
     - ``20a001c``
     - synthesis
     - not timed
     -
     -
     -
     -
     - 595,696 (32 entries)
   * - 02 first placement
     - ``20a001c``
     - detailed placement
     - +0.532
     - 0
     - -0.389
     - not routed
     - not routed
     - 595,696 (32 entries)
   * - 03 clock trees
     - ``21c775b``
     - clock tree and repair
     - +0.997
     - 0
     - +0.101
     - not routed
     - not routed
     - 708,768
   * - 04 first routed layout
     - ``21c775b``
     - GDS, sign-off of the layout groups
     - +1.089
     - 0
     - +0.028
     - 23 edges over the cut capacity, none over the full
     - 0 router markers
     - 713,123
   * - 05 port registers at their pins, ECO stage
     - ``21c775b``
     - GDS, sign-off of the layout groups
     - +1.089
     - 0
     - +0.099
     - 44 edges over the cut capacity, none over the full
     - 0 router markers
     - 716,260
   * - 06 first whole sign-off
     - ``21c775b``
     - sign-off of every check
     - +1.089
     - 0
     - +0.099
     - 44 edges over the cut capacity, none over the full
     - 0 router markers, 0 DRC markers
     - 716,260
   * - 07 make signoff from a clean checkout
     - ``251b664``
     - whole sign-off, FAIL on mutants and record
     - +1.089
     - 0
     - +0.099
     - 44 edges over the cut capacity, none over the full
     - 0
     - 716,260
   * - 08 whole sign-off
     - ``69df56c``
     - whole sign-off, PASS
     - +1.089
     - 0
     - +0.099
     - as run 07
     - 0
     - 716,260
   * - 09 mutants, first draw
     - ``89d4dd0``
     - mutants check, PASS, 26 of 30 and 19 of 20
     - not timed
     -
     -
     -
     -
     -
   * - 10 mutants, second draw
     - ``89d4dd0``
     - mutants check, PASS, 26 of 30 and 18 of 20
     - not timed
     -
     -
     -
     -
     -
   * - 11 mutants, third draw
     - ``89d4dd0``
     - mutants check, FAIL, 25 of 30 and 20 of 20
     - not timed
     -
     -
     -
     -
     -
   * - 12 whole sign-off of the first closure candidate
     - ``8d2fe45``
     - whole sign-off, PASS (first attempt on 89d4dd0 stopped in the clock tree stage)
     - +0.929
     - 0
     - +0.066
     - 48 edges over the adjusted capacity, all with free tracks
     - 0
     - 727,569
   * - 13 closure of the changed design
     - ``da262f5``
     - whole sign-off with --record, PASS
     - +0.937
     - 0
     - +0.125
     - 45 edges over the adjusted capacity, all with free tracks
     - 0
     - 720,480
   * - 14 release bars on the closure commit
     - ``da262f5``
     - whole sign-off with --release, FAIL on record alone
     - +0.937
     - 0
     - +0.125
     - as run 13
     - 0
     - 720,480
   * - 15 release
     - ``8763911``
     - whole sign-off with --release, PASS
     - +0.937
     - 0
     - +0.125
     - as run 13
     - 0
     - 720,480
   * - 16 release 1.1, clock gating and reset trees
     - ``517de95``
     - whole sign-off with --record, FAIL on faults alone
     - +1.047
     - 0
     - +0.129
     - 10 edges over the adjusted capacity, all with free tracks
     - 0
     - 681,088
   * - 17 release 1.1 sign-off with the record
     - ``9c228f5``
     - whole sign-off with --record, PASS
     - +1.047
     - 0
     - +0.129
     - as run 16
     - 0
     - 681,088
   * - 18 release 1.1 under the release bars
     - ``9c55ced``
     - whole sign-off with --release, PASS
     - +1.047
     - 0
     - +0.129
     - as run 16
     - 0
     - 681,088
   * - 19 mutants of release 1.2, sign-off's own draw
     - ``a7c88ab``
     - mutants check, PASS, 30 of 30 and 19 of 20
     - not timed
     -
     -
     -
     -
     -
   * - 19 mutants of release 1.2, first draw
     - ``a7c88ab``
     - mutants check, PASS, 26 of 30 and 18 of 20
     - not timed
     -
     -
     -
     -
     -
   * - 19 mutants of release 1.2, second draw
     - ``a7c88ab``
     - mutants check, PASS, 26 of 30 and 18 of 20
     - not timed
     -
     -
     -
     -
     -
   * - 19 mutants of release 1.2, third draw
     - ``a7c88ab``
     - mutants check, PASS, 26 of 30 and 20 of 20
     - not timed
     -
     -
     -
     -
     -
   * - 20 clock and reset nets against crosstalk, reset tree bound and budgets
     - ``806a13a``
     - finish, sign-off of the slack, clocks, electrical and power groups
     - +1.018
     - 0
     - +0.106
     - 29 edges over the adjusted capacity, all with free tracks
     - 0
     - 676,964
   * - 21 trial metal revision, metal-only stage
     - ``df4a5df``
     - metal-only change to GDS, eight sign-off groups, not released
     - +1.050
     - 0
     - +0.112
     - 2 nets rerouted incrementally
     - 0
     - as the base layout
   * - 22 release 1.2 sign-off with the record
     - ``1fcb542``
     - whole sign-off from a clean checkout, SIGNOFF PASS, own checks passed
     - +1.054
     - 0
     - +0.107
     - 41 edges over the adjusted capacity, all with free tracks
     - 0
     - 696,628
   * - 21 trial metal revision on the release layout
     - ``1fcb542``
     - metal-only change on run 22's layout, eight sign-off groups, not released
     - +1.054
     - 0
     - +0.107
     - 2 nets rerouted incrementally
     - 0
     - as run 22
   * - 23 release 1.2 under the release bars
     - ``be398e9``
     - whole sign-off from a clean checkout with ``--release``, SIGNOFF PASS, own checks passed
     - +1.054
     - 0
     - +0.107
     - 41 edges over the adjusted capacity, all with free tracks
     - 0
     - 696,628
   * - 24 release 1.2 at the default thread count
     - ``ef32241``
     - whole sign-off with ``--release`` at ``TOOL_THREADS`` 4 beside another sign-off, SIGNOFF FAIL on ``equiv`` alone, own checks passed
     - +1.054
     - 0
     - +0.107
     - as run 22
     - 0
     - 696,628
   * - 25 release 1.2.1, first whole run
     - ``6f12831``
     - release 1.2 rebuilt from a clean checkout, metal-only change, sign-off of the changed layout stopped after 28 groups passed, own checks failed on the trial control's make rule
     - +1.054
     - 0
     - +0.107
     - 34 nets touched and 1 more rerouted incrementally
     - 0
     - 696,628, as run 22
   * - 26 release 1.2.1, second whole run
     - ``bdf6bf6``
     - release 1.2 rebuilt from a clean checkout, metal-only change and proofs passed, sign-off stopped after 25 groups passed, the skew and reset reports failing to read the configuration
     - +1.054
     - 0
     - +0.107
     - 34 nets touched and 1 more rerouted incrementally
     - 0
     - 696,628, as run 22
   * - 27 release 1.2.1 sign-off with the record
     - ``1dc9e58``
     - release 1.2 rebuilt from a clean checkout, metal-only change, whole sign-off of the changed layout, SIGNOFF PASS, own checks passed
     - +1.054
     - 0
     - +0.107
     - 34 nets touched and 1 more rerouted incrementally
     - 0
     - 696,628, as run 22
   * - 28 release 1.2.1 under the release bars
     - ``cb82ce8``
     - release 1.2 rebuilt from a clean checkout, metal-only change, whole sign-off of the changed layout with ``--release``, SIGNOFF PASS, own checks passed
     - +1.054
     - 0
     - +0.107
     - 34 nets touched and 1 more rerouted incrementally
     - 0
     - 696,628, as run 22
   * - 29 release 1.3 record
     - ``ef91b59``
     - whole sign-off with ``--record``, SIGNOFF PASS (30 checks); own checks on the layout passed, the power breakdown's self-test failed on its own cut and nine self-tests did not run
     - +1.017
     - 0
     - +0.074
     - 24 gcell edges over the adjusted capacity at the ECO stage (41 in run 22)
     - 0
     - 696,786
   * - 30 release 1.3 final record
     - ``4eeea75``
     - whole sign-off with ``--record`` beside run 31, SIGNOFF PASS (30 checks), own checks and every self-test passed, run 29's layout byte for byte
     - +1.017
     - 0
     - +0.074
     - 24, as run 29
     - 0
     - 696,786
   * - 31 release 1.3 bars
     - ``6214f78``
     - whole sign-off with ``--release`` beside run 30, SIGNOFF PASS (31 checks), own checks and every self-test passed, the same layout; ``equiv`` 75 s, none unproved
     - +1.017
     - 0
     - +0.074
     - 24, as run 29
     - 0
     - 696,786
   * - 32 release 1.4 record
     - ``ab871b7``
     - whole sign-off with ``--record``, SIGNOFF PASS (30 checks), own checks and every self-test passed; ``equiv`` 25 s, none unproved (14 s alone)
     - +1.048
     - 0
     - +0.118
     - 10 gcell edges over the adjusted capacity at the ECO stage (24 in run 29)
     - 0
     - 701,632
   * - 33 release 1.4 bars
     - ``6413f95``
     - whole sign-off with ``--release`` beside run 34, SIGNOFF PASS (31 checks), own checks and every self-test passed, run 32's layout byte for byte; ``equiv`` 48 s, none unproved
     - +1.048
     - 0
     - +0.118
     - 10, as run 32
     - 0
     - 701,632
   * - 34 release 1.4 record beside the release run
     - ``6413f95``
     - whole sign-off with ``--record`` beside run 33, SIGNOFF PASS (30 checks), own checks and every self-test passed, the same layout; ``equiv`` 27 s, none unproved
     - +1.048
     - 0
     - +0.118
     - 10, as run 32
     - 0
     - 701,632
   * - 35 surviving mutants
     - ``a5a3579``
     - the three seeded mutant draws of release 1.4 on ``helena_vce`` and the four draws of ``helena_vce_sp``, before and after the premise checks; no survivor killed, 13 premises held by bench checks, survivor 18 open
     - not timed
     -
     -
     -
     -
     -
   * - 36 helena_vce with two levels
     - ``3ee2d3b``
     - whole sign-off of ``helena_vce``, final DEF equal to release 1.4's (sha256 ``561fb463``), every own check passed; SIGNOFF FAIL on the record of three new bench figures alone
     - +1.048
     - 0
     - +0.118
     - 10, as run 32
     - 0
     - 701,632
   * - 37 helena_vce_sp first full pass
     - ``3ee2d3b``
     - whole sign-off of the derivative, GDS; SIGNOFF FAIL on power (29.92 mW against 28.0), own checks: reset arrivals and glitch simulation failed
     - +1.193
     - 0
     - +0.110
     -
     - 0
     - 708,350
   * - 38 helena_vce_sp frozen RTL
     - ``fee9785``
     - whole sign-off with ``--record``, SIGNOFF PASS (30 checks), power 27.37 mW; own checks passed but the glitch simulation, which stopped on a time step (passed 44 cases by hand after the retry change)
     - +1.179
     - 0
     - +0.110
     - 14 at route
     - 0
     - 712,160
   * - 39 helena_vce at the head
     - ``2ee118f``
     - whole sign-off of ``helena_vce`` with both levels in the tree, SIGNOFF PASS (31 checks, record included), every own check and self-test passed, final DEF equal to release 1.4's
     - +1.048
     - 0
     - +0.118
     - 10, as run 32
     - 0
     - 701,632
   * - 40 helena_vce base revision 15, trial
     - ``b4f3614``
     - GDS and views; the sign-off command passed 9 checks, then the run was stopped for a bench change
     -
     -
     -
     -
     -
     -
   * - 41 helena_vce_sp base revision 15, trial
     - ``b4f3614``
     - GDS and views; the sign-off command passed 8 checks, then the run was stopped for a bench change
     -
     -
     -
     -
     -
     -
   * - 42 helena_vce base revision 15
     - ``21a9093``
     - whole sign-off with ``--record``, SIGNOFF PASS (30 checks), every own check, proof and self-test passed
     - +0.708
     - 0
     - +0.122
     - 21 at ECO
     - 0
     - 708,051
   * - 43 helena_vce_sp base revision 15
     - ``21a9093``
     - whole sign-off with ``--record``, SIGNOFF PASS (30 checks), every own check, proof and self-test passed
     - +0.780
     - 0
     - +0.120
     - 17 at ECO
     - 0
     - 716,898
   * - 44 helena_vce base revision 16
     - ``eb18393``
     - whole sign-off with ``--record``, SIGNOFF PASS (30 checks), every own check and proof passed; the glitch self-test's clock-net bad input flipped flops in 3 of 4 cases, below its bar of every case
     - +0.623
     - 0
     - +0.105
     - 27 at ECO
     - 0
     - 706,357
   * - 45 helena_vce_sp base revision 16
     - ``eb18393``
     - whole sign-off with ``--record``, SIGNOFF PASS (30 checks), every own check, proof and self-test passed
     - +0.771
     - 0
     - +0.113
     - 17 at ECO
     - 0
     - 715,637
   * - 46 helena_vce base revision 17
     - ``1b04f41``
     - whole sign-off with ``--record``, SIGNOFF PASS (30 checks), every own check, proof and self-test passed
     - +0.590
     - 0
     - +0.112
     - 12 at ECO
     - 0
     - 706,408
   * - 47 helena_vce_sp base revision 17
     - ``1b04f41``
     - whole sign-off with ``--record``, SIGNOFF PASS (30 checks), every own check, proof and self-test passed
     - +0.597
     - 0
     - +0.123
     - 79 at ECO
     - 0
     - 718,653
