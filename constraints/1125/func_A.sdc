# rate A: clk_core through gate A, PHYs at 12 Gbps and UHBR20, 1.125 GHz grade
set grade 1125
set mode func_A
source [file join [file dirname [info script]] .. cyllene_pcon.tcl]
