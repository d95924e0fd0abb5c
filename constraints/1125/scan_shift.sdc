# scan shift: scan_clk at every root, 1.125 GHz grade
set grade 1125
set mode scan_shift
source [file join [file dirname [info script]] .. cyllene_pcon.tcl]
