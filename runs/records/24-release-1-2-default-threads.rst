24 release 1.2 at the default thread count
==========================================

``make signoff SIGNOFF_FLAGS=--release`` at the default thread count
(``TOOL_THREADS`` 4, ``LAYOUT_THREADS`` 6) from a clean checkout of
``ef32241``, the head of release 1.2, to see what a new user gets. The build
folder was filled with run 22's stages first. Their inputs were unchanged, so
no layout stage was redone, only the GDS merge, the picture and the views'
checks, and the final DEF has run 22's digest. A whole sign-off of the change of
release 1.2.1 ran beside it for most of the time, with a load average of 8
to 14 on the 15 cores. The run took 55 minutes and the sign-off ended in
SIGNOFF FAIL on ``equiv`` alone, while the project's own checks passed::

   FAIL  equiv        3 of 6 items passed, 2274 s
           fail outputs: 20 of 125 outputs differ from the synthesised netlist: pcs_tx_ctrl[0], pcs_tx_data[2], ...
           fail registers: 20 of 6086 registers' next states differ from the synthesised netlist: u_tx.pcs_word[10], ...
           fail resets: 20 of 6085 registers' resets and sets differ from the synthesised netlist: u_tx.pcs_word[10], ...
   PASS  bench        17 of 17 items passed, 2283 s
   PASS  mutants      2 of 2 items passed, 2841 s
   PASS  ir           2 of 2 items passed, 3119 s
   SIGNOFF FAIL helena_vce (not signed off): 30 passed; failed: equiv; not applicable: frozen, rebuilt, levels

Every other figure equals run 22's (setup +1.054 ns, hold +0.107 ns, power
26.36 mW). The sign-off's draw of mutants caught 30 of 30 and 19 of 20 as in
run 22, with survivor 107 as before.

Cause
-----

The 20 registers are the output port registers that reset to one. Synthesis
has no flop with a set pin to map them to, so it stores each one's complement
in a clear flop with an inverter to the port, and the scan stage gives each
the set-and-clear flop that stores the value, under the same name
(*Helena-VCE implementation*, section "Port registers"). The reference
netlist of the sign-off's ``equiv`` is the synthesis, so the check must pair
each of these registers with one of the opposite phase. The check's folder
holds counterexamples for exactly these 20 registers, which is what a pairing
in the same phase gives. Run alone on the same netlists after run 24, the
same check passed::

   PASS  equiv        6 of 6 items passed, 46 s

and it passed in runs 22 and 23 at 8 threads on an idle machine. The
sign-off's verdict on equal netlists therefore depends on the run, and the
cause lies in how it matches registers of opposite phase, which its help does
not promise. The equivalence tool's proof of the same final netlist against
the RTL passes (``make base-equivalence``, exit 0).

What followed
-------------

Release 1.2's configuration keeps the pending row ``helena_vce:equiv``,
whose reason starts with "tool:", and the equivalence tool's proof stands in.
Release 1.2.1's configuration does not rest on that matching: its reference
netlist is the synthesis of the patched RTL with these 20 registers given
the set-and-clear flop and the layout's phase (``flow/synth_polarity.tcl``,
the scan stage's own procedure), their scan enables on ``scan_en`` and their
scan data on their own data. With that reference the check passed in 20 s on
the change's layout. A first version of that netlist left the new flops' scan
enables open, and the check then failed on the same 20 registers' next
states every time, since an open enable leaves the next state free.
