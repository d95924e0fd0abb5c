# rate B: the core runs on clk_core divided by 2 through gate B, PHYs at 6 Gbps and UHBR10
set rate B
source [file join [file dirname [info script]] functional.tcl]
