VERSION 5.8 ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - u_logic INVx1_ASAP7_75t_L + PLACED ( 5616 2160 ) N ;
END COMPONENTS
NETS 1 ;
    - net_a ( spare_c00_inv_0 A ) ( u_logic Y )
      + ROUTED M2 ( 1200 2200 ) ( 5500 * ) ;
END NETS
END DESIGN
