VERSION 5.8 ;
# release 1.1's macros on a die 2.7 um narrower and 1.35 um lower: each moved west by its
# share of 2.7 um in proportion to its x, and down with the north edge
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cyllene_pcon ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 226260 113130 ) ;
COMPONENTS 13 ;
    - u_chunk_fifo\/u_bank0\/u_ram fakeram_256x64 + FIXED ( 69304 70026 ) FN ;
    - u_chunk_fifo\/u_bank1\/u_ram fakeram_256x64 + FIXED ( 98883 70026 ) N ;
    - u_chunk_fifo\/u_bank2\/u_ram fakeram_256x64 + FIXED ( 117382 70026 ) FN ;
    - u_chunk_fifo\/u_bank3\/u_ram fakeram_256x64 + FIXED ( 146961 70026 ) N ;
    - u_dp_tx\/g_lane\[0\].u_ram\/u_ram fakeregfile_64x64 + FIXED ( 170013 84042 ) N ;
    - u_dp_tx\/g_lane\[1\].u_ram\/u_ram fakeregfile_64x64 + FIXED ( 184803 84042 ) N ;
    - u_dp_tx\/g_lane\[2\].u_ram\/u_ram fakeregfile_64x64 + FIXED ( 199592 84042 ) N ;
    - u_dp_tx\/g_lane\[3\].u_ram\/u_ram fakeregfile_64x64 + FIXED ( 214382 84042 ) N ;
    - u_lane_buffer\/g_lane\[0\].u_ram\/u_ram fakeregfile_128x64 + FIXED ( 3617 78426 ) FN ;
    - u_lane_buffer\/g_lane\[1\].u_ram\/u_ram fakeregfile_128x64 + FIXED ( 18406 78426 ) FN ;
    - u_lane_buffer\/g_lane\[2\].u_ram\/u_ram fakeregfile_128x64 + FIXED ( 33196 78426 ) FN ;
    - u_lane_buffer\/g_lane\[3\].u_ram\/u_ram fakeregfile_128x64 + FIXED ( 47985 78426 ) FN ;
    - _049540_ INVx1_ASAP7_75t_L + PLACED ( 50004 12420 ) N ;
END COMPONENTS
END DESIGN
