# rate B: the core runs on clk_core divided by 2 through gate B, PHYs at 6 Gbps and UHBR10, 1.125 GHz grade
set grade 1125
set mode func_B
source [file join [file dirname [info script]] .. cyllene_pcon.tcl]
