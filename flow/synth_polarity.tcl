source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# The reference netlist of a metal-only change: the synthesis of the patched RTL with the output
# port registers that reset to one given the set-and-clear flop, as the scan stage gave them to
# the base layout, so that the sign-off compares each such register with one of the same phase.
# The new flops' scan pins join scan_en and their own data, so that the flop loads D whatever
# scan_en holds; an open scan enable would leave the next state free.
port_register_polarity
set scan_en [port_net scan_en]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfbbp_1"} {
    continue
  }
  [$inst findITerm SCE] connect $scan_en
  [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
}
write_verilog $::env(FLOW_OUT)/$::env(FLOW_TOP).v
