VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cyllene_pcon ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 140 ;
    - u_logic_0 NAND2x1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_logic_1 NAND2x1_ASAP7_75t_L + PLACED ( 216 0 ) N ;
    - u_logic_2 NAND2x1_ASAP7_75t_L + PLACED ( 432 0 ) N ;
    - u_logic_3 NAND2x1_ASAP7_75t_L + PLACED ( 648 0 ) N ;
    - u_logic_4 NAND2x1_ASAP7_75t_L + PLACED ( 864 0 ) N ;
    - u_logic_5 NAND2x1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - u_logic_6 NAND2x1_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
    - u_logic_7 NAND2x1_ASAP7_75t_L + PLACED ( 1512 0 ) N ;
    - u_logic_8 NAND2x1_ASAP7_75t_L + PLACED ( 1728 0 ) N ;
    - u_logic_9 NAND2x1_ASAP7_75t_L + PLACED ( 1944 0 ) N ;
    - u_logic_10 NAND2x1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - u_logic_11 NAND2x1_ASAP7_75t_L + PLACED ( 2376 0 ) N ;
    - u_logic_12 NAND2x1_ASAP7_75t_L + PLACED ( 2592 0 ) N ;
    - u_logic_13 NAND2x1_ASAP7_75t_L + PLACED ( 2808 0 ) N ;
    - u_logic_14 NAND2x1_ASAP7_75t_L + PLACED ( 3024 0 ) N ;
    - u_logic_15 NAND2x1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - u_logic_16 NAND2x1_ASAP7_75t_L + PLACED ( 3456 0 ) N ;
    - u_logic_17 NAND2x1_ASAP7_75t_L + PLACED ( 3672 0 ) N ;
    - u_logic_18 NAND2x1_ASAP7_75t_L + PLACED ( 3888 0 ) N ;
    - u_logic_19 NAND2x1_ASAP7_75t_L + PLACED ( 4104 0 ) N ;
    - u_logic_20 NAND2x1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - u_logic_21 NAND2x1_ASAP7_75t_L + PLACED ( 216 270 ) N ;
    - u_logic_22 NAND2x1_ASAP7_75t_L + PLACED ( 432 270 ) N ;
    - u_logic_23 NAND2x1_ASAP7_75t_L + PLACED ( 648 270 ) N ;
    - u_logic_24 NAND2x1_ASAP7_75t_L + PLACED ( 864 270 ) N ;
    - u_logic_25 NAND2x1_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
    - u_logic_26 NAND2x1_ASAP7_75t_L + PLACED ( 1296 270 ) N ;
    - u_logic_27 NAND2x1_ASAP7_75t_L + PLACED ( 1512 270 ) N ;
    - u_logic_28 NAND2x1_ASAP7_75t_L + PLACED ( 1728 270 ) N ;
    - u_logic_29 NAND2x1_ASAP7_75t_L + PLACED ( 1944 270 ) N ;
    - u_logic_30 NAND2x1_ASAP7_75t_L + PLACED ( 2160 270 ) N ;
    - u_logic_31 NAND2x1_ASAP7_75t_L + PLACED ( 2376 270 ) N ;
    - u_logic_32 NAND2x1_ASAP7_75t_L + PLACED ( 2592 270 ) N ;
    - u_logic_33 NAND2x1_ASAP7_75t_L + PLACED ( 2808 270 ) N ;
    - u_logic_34 NAND2x1_ASAP7_75t_L + PLACED ( 3024 270 ) N ;
    - u_logic_35 NAND2x1_ASAP7_75t_L + PLACED ( 3240 270 ) N ;
    - u_logic_36 NAND2x1_ASAP7_75t_L + PLACED ( 3456 270 ) N ;
    - u_logic_37 NAND2x1_ASAP7_75t_L + PLACED ( 3672 270 ) N ;
    - u_logic_38 NAND2x1_ASAP7_75t_L + PLACED ( 3888 270 ) N ;
    - u_logic_39 NAND2x1_ASAP7_75t_L + PLACED ( 4104 270 ) N ;
    - u_logic_40 NAND2x1_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - u_logic_41 NAND2x1_ASAP7_75t_L + PLACED ( 216 540 ) N ;
    - u_logic_42 NAND2x1_ASAP7_75t_L + PLACED ( 432 540 ) N ;
    - u_logic_43 NAND2x1_ASAP7_75t_L + PLACED ( 648 540 ) N ;
    - u_logic_44 NAND2x1_ASAP7_75t_L + PLACED ( 864 540 ) N ;
    - u_logic_45 NAND2x1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - u_logic_46 NAND2x1_ASAP7_75t_L + PLACED ( 1296 540 ) N ;
    - u_logic_47 NAND2x1_ASAP7_75t_L + PLACED ( 1512 540 ) N ;
    - u_logic_48 NAND2x1_ASAP7_75t_L + PLACED ( 1728 540 ) N ;
    - u_logic_49 NAND2x1_ASAP7_75t_L + PLACED ( 1944 540 ) N ;
    - u_logic_50 NAND2x1_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
    - u_logic_51 NAND2x1_ASAP7_75t_L + PLACED ( 2376 540 ) N ;
    - u_logic_52 NAND2x1_ASAP7_75t_L + PLACED ( 2592 540 ) N ;
    - u_logic_53 NAND2x1_ASAP7_75t_L + PLACED ( 2808 540 ) N ;
    - u_logic_54 NAND2x1_ASAP7_75t_L + PLACED ( 3024 540 ) N ;
    - u_logic_55 NAND2x1_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
    - u_logic_56 NAND2x1_ASAP7_75t_L + PLACED ( 3456 540 ) N ;
    - u_logic_57 NAND2x1_ASAP7_75t_L + PLACED ( 3672 540 ) N ;
    - u_logic_58 NAND2x1_ASAP7_75t_L + PLACED ( 3888 540 ) N ;
    - u_logic_59 NAND2x1_ASAP7_75t_L + PLACED ( 4104 540 ) N ;
    - u_logic_60 NAND2x1_ASAP7_75t_L + PLACED ( 0 810 ) N ;
    - u_logic_61 NAND2x1_ASAP7_75t_L + PLACED ( 216 810 ) N ;
    - u_logic_62 NAND2x1_ASAP7_75t_L + PLACED ( 432 810 ) N ;
    - u_logic_63 NAND2x1_ASAP7_75t_L + PLACED ( 648 810 ) N ;
    - u_logic_64 NAND2x1_ASAP7_75t_L + PLACED ( 864 810 ) N ;
    - u_logic_65 NAND2x1_ASAP7_75t_L + PLACED ( 1080 810 ) N ;
    - u_logic_66 NAND2x1_ASAP7_75t_L + PLACED ( 1296 810 ) N ;
    - u_logic_67 NAND2x1_ASAP7_75t_L + PLACED ( 1512 810 ) N ;
    - u_logic_68 NAND2x1_ASAP7_75t_L + PLACED ( 1728 810 ) N ;
    - u_logic_69 NAND2x1_ASAP7_75t_L + PLACED ( 1944 810 ) N ;
    - u_fast_0 BUFx2_ASAP7_75t_SL + PLACED ( 2160 810 ) N ;
    - u_fast_1 BUFx2_ASAP7_75t_SL + PLACED ( 2376 810 ) N ;
    - u_fast_2 BUFx2_ASAP7_75t_SL + PLACED ( 2592 810 ) N ;
    - u_fast_3 BUFx2_ASAP7_75t_SL + PLACED ( 2808 810 ) N ;
    - u_fast_4 BUFx2_ASAP7_75t_SL + PLACED ( 3024 810 ) N ;
    - u_fast_5 BUFx2_ASAP7_75t_SL + PLACED ( 3240 810 ) N ;
    - u_fast_6 BUFx2_ASAP7_75t_SL + PLACED ( 3456 810 ) N ;
    - u_fast_7 BUFx2_ASAP7_75t_SL + PLACED ( 3672 810 ) N ;
    - u_fast_8 BUFx2_ASAP7_75t_SL + PLACED ( 3888 810 ) N ;
    - u_fast_9 BUFx2_ASAP7_75t_SL + PLACED ( 4104 810 ) N ;
    - u_fast_10 BUFx2_ASAP7_75t_SL + PLACED ( 0 1080 ) N ;
    - u_fast_11 BUFx2_ASAP7_75t_SL + PLACED ( 216 1080 ) N ;
    - u_fast_12 BUFx2_ASAP7_75t_SL + PLACED ( 432 1080 ) N ;
    - u_fast_13 BUFx2_ASAP7_75t_SL + PLACED ( 648 1080 ) N ;
    - u_fast_14 BUFx2_ASAP7_75t_SL + PLACED ( 864 1080 ) N ;
    - u_fast_15 BUFx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_fast_16 BUFx2_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - u_fast_17 BUFx2_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - u_fast_18 BUFx2_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
    - u_fast_19 BUFx2_ASAP7_75t_SL + PLACED ( 1944 1080 ) N ;
    - u_fast_20 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_fast_21 BUFx2_ASAP7_75t_SL + PLACED ( 2376 1080 ) N ;
    - u_fast_22 BUFx2_ASAP7_75t_SL + PLACED ( 2592 1080 ) N ;
    - u_fast_23 BUFx2_ASAP7_75t_SL + PLACED ( 2808 1080 ) N ;
    - u_fast_24 BUFx2_ASAP7_75t_SL + PLACED ( 3024 1080 ) N ;
    - u_fast_25 BUFx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_fast_26 BUFx2_ASAP7_75t_SL + PLACED ( 3456 1080 ) N ;
    - u_fast_27 BUFx2_ASAP7_75t_SL + PLACED ( 3672 1080 ) N ;
    - u_fast_28 BUFx2_ASAP7_75t_SL + PLACED ( 3888 1080 ) N ;
    - u_fast_29 BUFx2_ASAP7_75t_SL + PLACED ( 4104 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 1350 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 216 1350 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + PLACED ( 432 1350 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + PLACED ( 648 1350 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_L + PLACED ( 864 1350 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - TAP_6 TAPCELL_ASAP7_75t_L + PLACED ( 1296 1350 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_L + PLACED ( 1512 1350 ) N ;
    - TAP_8 TAPCELL_ASAP7_75t_L + PLACED ( 1728 1350 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_L + PLACED ( 1944 1350 ) N ;
    - TAP_10 TAPCELL_ASAP7_75t_L + PLACED ( 2160 1350 ) N ;
    - TAP_11 TAPCELL_ASAP7_75t_L + PLACED ( 2376 1350 ) N ;
    - TAP_12 TAPCELL_ASAP7_75t_L + PLACED ( 2592 1350 ) N ;
    - TAP_13 TAPCELL_ASAP7_75t_L + PLACED ( 2808 1350 ) N ;
    - TAP_14 TAPCELL_ASAP7_75t_L + PLACED ( 3024 1350 ) N ;
    - TAP_15 TAPCELL_ASAP7_75t_L + PLACED ( 3240 1350 ) N ;
    - TAP_16 TAPCELL_ASAP7_75t_L + PLACED ( 3456 1350 ) N ;
    - TAP_17 TAPCELL_ASAP7_75t_L + PLACED ( 3672 1350 ) N ;
    - TAP_18 TAPCELL_ASAP7_75t_L + PLACED ( 3888 1350 ) N ;
    - TAP_19 TAPCELL_ASAP7_75t_L + PLACED ( 4104 1350 ) N ;
    - TAP_20 TAPCELL_ASAP7_75t_L + PLACED ( 0 1620 ) N ;
    - TAP_21 TAPCELL_ASAP7_75t_L + PLACED ( 216 1620 ) N ;
    - TAP_22 TAPCELL_ASAP7_75t_L + PLACED ( 432 1620 ) N ;
    - TAP_23 TAPCELL_ASAP7_75t_L + PLACED ( 648 1620 ) N ;
    - TAP_24 TAPCELL_ASAP7_75t_L + PLACED ( 864 1620 ) N ;
    - TAP_25 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - TAP_26 TAPCELL_ASAP7_75t_L + PLACED ( 1296 1620 ) N ;
    - TAP_27 TAPCELL_ASAP7_75t_L + PLACED ( 1512 1620 ) N ;
    - TAP_28 TAPCELL_ASAP7_75t_L + PLACED ( 1728 1620 ) N ;
    - TAP_29 TAPCELL_ASAP7_75t_L + PLACED ( 1944 1620 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_L + PLACED ( 2376 1620 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_L + PLACED ( 2592 1620 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_L + PLACED ( 2808 1620 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_L + PLACED ( 3024 1620 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_L + PLACED ( 3240 1620 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_L + PLACED ( 3456 1620 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_L + PLACED ( 3672 1620 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_L + PLACED ( 3888 1620 ) N ;
    - DECAP_1 DECAPx2_ASAP7_75t_L + PLACED ( 4104 1620 ) N ;
END COMPONENTS
END DESIGN
