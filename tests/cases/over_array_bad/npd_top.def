# Two tiles above a strip of rows, with one long and one short bundle net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN npd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 444960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1826 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 91800 N DO 1826 BY 1 STEP 54 0 ;
NONDEFAULTRULES 1 ;
    - double_m7
        + LAYER M1 WIDTH 18
        + LAYER M2 WIDTH 18
        + LAYER M3 WIDTH 18
        + LAYER M4 WIDTH 24
        + LAYER M5 WIDTH 24
        + LAYER M6 WIDTH 32
        + LAYER M7 WIDTH 64
        + LAYER M8 WIDTH 40
        + LAYER M9 WIDTH 40 ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - u_tile_0_0 npd_tile + PLACED ( 10080 359232 ) N ;
    - u_tile_3_0 npd_tile + PLACED ( 10080 102192 ) N ;
    - launch_far DFFHQNx2_ASAP7_75t_L + PLACED ( 28080 95040 ) N ;
    - launch_near DFFHQNx2_ASAP7_75t_L + PLACED ( 28512 95310 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 0 ) ( 12 288 ) + PLACED ( 50400 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( launch_far CLK ) ( launch_near CLK ) + USE SIGNAL ;
    - far_net ( launch_far QN ) ( u_tile_0_0 dist_data[0] ) + USE SIGNAL
        + ROUTED M1 ( 29188 95175 ) VIA12 ( 29388 * ) VIA23 VIA34 VIA45 ( * 200000 ) VIA45
        ( 49388 * ) VIA45 ( * 210000 ) VIA45 ( 29388 * ) VIA45 ( * 359376 ) ;
    - good_net ( launch_near QN ) ( u_tile_3_0 dist_data[1] ) + USE SIGNAL + NONDEFAULTRULE double_m7
        + ROUTED M1 ( 29620 95445 ) VIA12 VIA23 VIA34 VIA45 VIA56 VIA67 ( * 101808 ) VIA67
        ( 29628 * ) VIA56 ( * 102336 ) ;
END NETS
END DESIGN
