25 release 1.2.1, first whole run
=================================

``make signoff SIGNOFF_FLAGS=--record`` at the default thread count from a
clean checkout of ``6f12831``. Release 1.2's layout was rebuilt from
synthesis to GDS in about three minutes, with the final DEF equal to run
22's by its digest, and the change, its views and its sign-off followed.
Every group of the sign-off that had ended when the run was stopped after
58 minutes passed, 28 of them, DRC with the extra rules included; ``ir``,
``goals`` and ``record`` had not ended. The run shared the machine with run
26 for its last 35 minutes.

The project's own checks failed on the trial control of the change's proofs.
The equivalence tool's search on the trial revision's netlist against the
patched RTL ended undecided after its 900 s (exit 2), and the change's bench
on that netlist then failed at the flag, as it must::

   change: the proof on the trial revision's netlist is undecided; the change's bench on that netlist stands in
   change: the change's bench fails on the trial revision's netlists at the flag
   equivalence: exit 2
   change: the proof on the trial revision's netlist did not end

The make rule tested the exit code and the reported output in separate
recipe lines, so the line that ran the bench ended with success and the next
line, which requires exit 1, failed. The rule now chooses between the two
outcomes in one shell step (``bdf6bf6``), and run 26 repeated the whole run
on that commit.
