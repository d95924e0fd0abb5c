VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cyllene_pcon ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 17 ;
    - u_rs_decoder\/a_reg SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _1_ INVx2_ASAP7_75t_SL + PLACED ( 1296 0 ) N ;
    - _2_ NAND2x1_ASAP7_75t_L + PLACED ( 1512 0 ) N ;
    - u_rs_decoder\/u_tie_high TIEHIx1_ASAP7_75t_L + PLACED ( 1728 0 ) N ;
    - u_chunk_fifo\/u_ram fakeram_256x64 + FIXED ( 20000 20000 ) N ;
    - clkbuf_0_clk_core BUFx4_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 432 270 ) N ;
    - input2 BUFx2_ASAP7_75t_L + PLACED ( 864 270 ) N ;
    - rebuffer3 BUFx4_ASAP7_75t_L + PLACED ( 1296 270 ) N ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_L + PLACED ( 432 540 ) N ;
    - _2__4 TIEHIx1_ASAP7_75t_L + PLACED ( 1728 540 ) N ;
    - mystery5 BUFx2_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 810 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 216 810 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_L + PLACED ( 432 810 ) N ;
    - _2_ NAND2x1_ASAP7_75t_L + PLACED ( 1944 0 ) N ;
END COMPONENTS
END DESIGN
