source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# The scan stage's check of the output ports alone, on a netlist: it fails on a port that a
# register's Q or Q_N does not drive through buffers only, as the floorplan stage does before it
# swaps and stitches.
port_register_drive
