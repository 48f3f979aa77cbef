# Two columns of the routed top's tiles, row 1 turned, with the nets of the
# first static link bit across the column gaps and the channel
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN array_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 364284 363420 ) ;
TRACKS X 12 DO 7589 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 7571 STEP 48 LAYER M5 ;
TRACKS X 45 DO 10118 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 7571 STEP 48 LAYER M4 ;
COMPONENTS 4 ;
    - u_tile_0 tile + FIXED ( 20160 184176 ) N ;
    - u_tile_1 tile + FIXED ( 104208 184176 ) N ;
    - u_tile_4 tile + FIXED ( 20160 96966 ) S ;
    - u_tile_5 tile + FIXED ( 104208 96966 ) S ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 8 ;
    - row0_east ( u_tile_0 e_sn_out_data[0] ) ( u_tile_1 w_sn_in_data[0] ) + USE SIGNAL ;
    - row0_west ( u_tile_1 w_sn_out_data[0] ) ( u_tile_0 e_sn_in_data[0] ) + USE SIGNAL ;
    - row1_east ( u_tile_4 w_sn_out_data[0] ) ( u_tile_5 e_sn_in_data[0] ) + USE SIGNAL ;
    - row1_west ( u_tile_5 e_sn_out_data[0] ) ( u_tile_4 w_sn_in_data[0] ) + USE SIGNAL ;
    - column0_down ( u_tile_0 s_sn_out_data[0] ) ( u_tile_4 s_sn_in_data[0] ) + USE SIGNAL ;
    - column0_up ( u_tile_4 s_sn_out_data[0] ) ( u_tile_0 s_sn_in_data[0] ) + USE SIGNAL ;
    - column1_down ( u_tile_1 s_sn_out_data[0] ) ( u_tile_5 s_sn_in_data[0] ) + USE SIGNAL ;
    - column1_up ( u_tile_5 s_sn_out_data[0] ) ( u_tile_1 s_sn_in_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
