# written by spare_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cyllene_pcon ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 22 ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_L + FIRM ( 10000 10800 ) N ;
    - spare_c00_inv_1 INVx1_ASAP7_75t_L + FIRM ( 10600 10800 ) N ;
    - spare_c00_inv_2 INVx1_ASAP7_75t_L + FIRM ( 11200 10800 ) N ;
    - spare_c00_nand2 NAND2x1_ASAP7_75t_L + FIRM ( 11800 10800 ) N ;
    - spare_c00_nor2 NOR2x1_ASAP7_75t_L + FIRM ( 12400 10800 ) N ;
    - spare_c00_and2 AND2x2_ASAP7_75t_L + FIRM ( 13000 10800 ) N ;
    - spare_c00_or2 OR2x2_ASAP7_75t_L + FIRM ( 13600 10800 ) N ;
    - spare_c00_ao21 AO21x1_ASAP7_75t_L + FIRM ( 14200 10800 ) N ;
    - spare_c00_aoi21 AOI21x1_ASAP7_75t_L + FIRM ( 14800 10800 ) N ;
    - spare_c00_oai21 OAI21x1_ASAP7_75t_L + FIRM ( 15400 10800 ) N ;
    - spare_c00_ao22 AO22x1_ASAP7_75t_L + FIRM ( 16000 10800 ) N ;
    - spare_c00_xor2 XOR2x1_ASAP7_75t_L + FIRM ( 16600 10800 ) N ;
    - spare_c00_buf BUFx2_ASAP7_75t_L + FIRM ( 17200 10800 ) N ;
    - spare_c00_register_0 SDFHx1_ASAP7_75t_L + FIRM ( 17800 10800 ) N ;
    - spare_c00_register_1 SDFHx1_ASAP7_75t_L + FIRM ( 18400 10800 ) N ;
    - spare_c00_register_reset DFFASRHQNx1_ASAP7_75t_L + FIRM ( 19000 10800 ) N ;
    - spare_c00_tie_low_logic TIELOx1_ASAP7_75t_L + FIRM ( 19600 11070 ) N ;
    - spare_c00_tie_low_registers TIELOx1_ASAP7_75t_L + FIRM ( 20200 11070 ) N ;
    - spare_c00_tie_high TIEHIx1_ASAP7_75t_L + FIRM ( 20800 11070 ) N ;
    - _0_ NAND2xp5_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
    - _1_ NAND2xp5_ASAP7_75t_L + PLACED ( 20000 20000 ) N ;
    - _2_ NAND2xp5_ASAP7_75t_L + PLACED ( 30000 12000 ) N ;
END COMPONENTS
NETS 7 ;
    - spare_c00_tie_low_logic_net ( spare_c00_tie_low_logic L ) ( spare_c00_inv_0 A ) ( spare_c00_inv_1 A ) ( spare_c00_inv_2 A ) ( spare_c00_nand2 A ) ( spare_c00_nand2 B ) ( spare_c00_nor2 A ) ( spare_c00_nor2 B ) ( spare_c00_and2 A ) ( spare_c00_and2 B ) ( spare_c00_or2 A ) ( spare_c00_or2 B ) ( spare_c00_ao21 A1 ) ( spare_c00_ao21 A2 ) ( spare_c00_ao21 B ) ( spare_c00_aoi21 A1 ) ( spare_c00_aoi21 A2 ) ( spare_c00_aoi21 B ) ( spare_c00_oai21 A1 ) ( spare_c00_oai21 A2 ) ( spare_c00_oai21 B ) ( spare_c00_ao22 A1 ) ( spare_c00_ao22 A2 ) ( spare_c00_ao22 B1 ) ( spare_c00_ao22 B2 ) ( spare_c00_xor2 A ) ( spare_c00_xor2 B ) ( spare_c00_buf A ) + USE SIGNAL ;
    - spare_c00_tie_low_registers_net ( spare_c00_tie_low_registers L ) ( spare_c00_register_0 D ) ( spare_c00_register_1 D ) ( spare_c00_register_reset D ) + USE SIGNAL ;
    - spare_c00_tie_high_net ( spare_c00_tie_high H ) ( spare_c00_register_reset SETN ) ( spare_c00_register_reset RESETN ) + USE SIGNAL ;
    - _net_ ( _0_ Y ) + USE SIGNAL ;
    - scan_en ( spare_c00_register_0 SE ) ( spare_c00_register_1 SE ) + USE SIGNAL ;
    - clock ( spare_c00_register_0 CLK ) ( spare_c00_register_1 CLK ) ( spare_c00_register_reset CLK ) + USE SIGNAL ;
    - chain ( spare_c00_register_0 SI ) ( spare_c00_register_1 SI ) + USE SIGNAL ;
END NETS
END DESIGN
