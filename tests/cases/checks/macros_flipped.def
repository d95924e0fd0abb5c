VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cyllene_pcon ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 228960 114480 ) ;
COMPONENTS 13 ;
    - u_chunk_fifo\/u_bank0\/u_ram fakeram_256x64 + FIXED ( 70131 71376 ) FN ;
    - u_chunk_fifo\/u_bank1\/u_ram fakeram_256x64 + FIXED ( 100063 71376 ) N ;
    - u_chunk_fifo\/u_bank2\/u_ram fakeram_256x64 + FIXED ( 118783 71376 ) FN ;
    - u_chunk_fifo\/u_bank3\/u_ram fakeram_256x64 + FIXED ( 148715 71376 ) N ;
    - u_dp_tx\/g_lane\[0\].u_ram\/u_ram fakeregfile_64x64 + FIXED ( 172042 85392 ) N ;
    - u_dp_tx\/g_lane\[1\].u_ram\/u_ram fakeregfile_64x64 + FIXED ( 187008 85392 ) N ;
    - u_dp_tx\/g_lane\[2\].u_ram\/u_ram fakeregfile_64x64 + FIXED ( 201974 85392 ) N ;
    - u_dp_tx\/g_lane\[3\].u_ram\/u_ram fakeregfile_64x64 + FIXED ( 216940 85392 ) N ;
    - u_lane_buffer\/g_lane\[0\].u_ram\/u_ram fakeregfile_128x64 + FIXED ( 3660 79776 ) FN ;
    - u_lane_buffer\/g_lane\[1\].u_ram\/u_ram fakeregfile_128x64 + FIXED ( 18626 79776 ) FN ;
    - u_lane_buffer\/g_lane\[2\].u_ram\/u_ram fakeregfile_128x64 + FIXED ( 33592 79776 ) N ;
    - u_lane_buffer\/g_lane\[3\].u_ram\/u_ram fakeregfile_128x64 + FIXED ( 48558 79776 ) FN ;
    - _049540_ INVx1_ASAP7_75t_L + PLACED ( 50004 12420 ) N ;
END COMPONENTS
END DESIGN
