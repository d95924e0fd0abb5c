# rate A: clk_core at 1.125 GHz through gate A, PHYs at 12 Gbps and UHBR20
set rate A
source [file join [file dirname [info script]] functional.tcl]
