source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# The reference netlist of a metal-only change: the synthesis of the patched RTL with the output
# port registers that reset to one given the set-and-clear flop, as the scan stage gave them to
# the base layout, so that the sign-off compares each such register with one of the same phase.
port_register_polarity
write_verilog $::env(FLOW_OUT)/$::env(FLOW_TOP).v
