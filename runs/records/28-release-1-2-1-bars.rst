28 release 1.2.1 under the release bars
=======================================

``make signoff SIGNOFF_FLAGS=--release`` at the default thread count from a
clean checkout of the release commit ``cb82ce8``, whose design, patches,
scripts and constraints are those of ``1dc9e58`` (run 27) and which adds run
27's figures to ``runs/signoff.csv``, the records of runs 25 to 27 and
documents. Release 1.2 was rebuilt from synthesis with run 22's
final DEF digest, the change was made again, and the changed DEF equals run
27's byte for byte. The run took 45 minutes and ended in SIGNOFF PASS under
the release bars, with the record of run 27's figures, and the project's own
checks, the change's proofs and the views passed::

   PASS  drc          3 of 3 items passed, 1317 s
   PASS  gatesim      24 of 24 items passed, 2132 s
   PASS  ir           2 of 2 items passed, 2348 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS helena_vce_link_lost: 31 passed; not applicable: rebuilt, levels, faults
   crosstalk: against build/flow/crosstalk/crosstalk.tsv: 1 nets named here, 1 there; newly named: none
   signoff: command exit 0, own checks passed

Under the release bars the DRC ran the kit's main deck without its extra
rules, which ran on the same layout in run 27. Density was not checked. The
release bars refused no open row: ``density`` and ``crosstalk_reset_root`` are
the project's own keys, and ``helena_vce:equiv`` belongs to release 1.2's
configuration. The figures are run 27's (setup +1.054 ns, hold +0.107 ns,
power 26.36 mW), and the before-and-after table against release 1.2 is in
record 27.
