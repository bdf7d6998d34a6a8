26 release 1.2.1, second whole run
==================================

``make signoff SIGNOFF_FLAGS=--record`` at the default thread count from a
clean checkout of ``bdf6bf6``, with the trial control's make rule mended.
The proofs passed this time, the trial control by the bench::

   equivalence: exit 0
   equivalence: exit 1
   metal-eco: the base's netlist differs from the patched RTL, as it must
   change: the proof on the trial revision's netlist is undecided; the change's bench on that netlist stands in
   change: the change's bench fails on the trial revision's netlists at the flag

The run was stopped 45 minutes in, with the 25 sign-off groups that had ended
all passed, because the own checks run by hand on run 25's changed layout
showed that the clock skew and reset arrival reports stop with
``KeyError: 'mode'``. Both read the modes from the block's sign-off
configuration, and the modes had moved into the file that every configuration
includes (``signoff/helena_vce.common.toml``). The reports now read a
configuration with its included files (``scripts/signoff_config.py``,
``1dc9e58``). On run 25's layout every own check then passed, the power
breakdown on the sign-off output of a working run of the same layout, since
run 25's sign-off had not written its report. Run 27 repeated the whole run.
