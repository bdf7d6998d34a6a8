source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# The scan stage's check of the output port registers alone, on a netlist: it fails on a register
# that stores the complement, as the floorplan stage does before it swaps and stitches.
port_register_drive
