# Cut-down placed layout for the floorplan check: feed_clk two M4 tracks above the centroid of the free band
# Expected: FAIL clock_pin_height
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mazurka_ofd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 431000 287550 ) ;
ROW ROW_0 asap7sc7p5t 2000 2160 N DO 7907 BY 1 STEP 54 0 ;
ROW ROW_TOP_0 asap7sc7p5t 22870 285120 N DO 215 BY 1 STEP 54 0 ;
ROW ROW_TOP_1 asap7sc7p5t 76220 285120 N DO 215 BY 1 STEP 54 0 ;
ROW ROW_TOP_2 asap7sc7p5t 129570 285120 N DO 215 BY 1 STEP 54 0 ;
ROW ROW_TOP_3 asap7sc7p5t 182920 285120 N DO 215 BY 1 STEP 54 0 ;
ROW ROW_TOP_4 asap7sc7p5t 236270 285120 N DO 215 BY 1 STEP 54 0 ;
ROW ROW_TOP_5 asap7sc7p5t 289620 285120 N DO 215 BY 1 STEP 54 0 ;
ROW ROW_TOP_6 asap7sc7p5t 342970 285120 N DO 215 BY 1 STEP 54 0 ;
ROW ROW_TOP_7 asap7sc7p5t 396320 285120 N DO 215 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
- gen_bank_0.u_bid.u_table.u_macro fakeram7_2048x39 + FIXED ( 2000 118790 ) S + HALO 540 0 540 0 ;
- gen_bank_0.u_ask.u_table.u_macro fakeram7_2048x39 + FIXED ( 35020 118790 ) FS + HALO 540 0 540 0 ;
- gen_bank_1.u_bid.u_table.u_macro fakeram7_2048x39 + FIXED ( 55350 118790 ) S + HALO 540 0 540 0 ;
- gen_bank_1.u_ask.u_table.u_macro fakeram7_2048x39 + FIXED ( 88370 118790 ) FS + HALO 540 0 540 0 ;
- gen_bank_2.u_bid.u_table.u_macro fakeram7_2048x39 + FIXED ( 108700 118790 ) S + HALO 540 0 540 0 ;
- gen_bank_2.u_ask.u_table.u_macro fakeram7_2048x39 + FIXED ( 141720 118790 ) FS + HALO 540 0 540 0 ;
- gen_bank_3.u_bid.u_table.u_macro fakeram7_2048x39 + FIXED ( 162050 118790 ) S + HALO 540 0 540 0 ;
- gen_bank_3.u_ask.u_table.u_macro fakeram7_2048x39 + FIXED ( 195070 118790 ) FS + HALO 540 0 540 0 ;
- gen_bank_4.u_bid.u_table.u_macro fakeram7_2048x39 + FIXED ( 215400 118790 ) S + HALO 540 0 540 0 ;
- gen_bank_4.u_ask.u_table.u_macro fakeram7_2048x39 + FIXED ( 248420 118790 ) FS + HALO 540 0 540 0 ;
- gen_bank_5.u_bid.u_table.u_macro fakeram7_2048x39 + FIXED ( 268750 118790 ) S + HALO 540 0 540 0 ;
- gen_bank_5.u_ask.u_table.u_macro fakeram7_2048x39 + FIXED ( 301770 118790 ) FS + HALO 540 0 540 0 ;
- gen_bank_6.u_bid.u_table.u_macro fakeram7_2048x39 + FIXED ( 322100 118790 ) S + HALO 540 0 540 0 ;
- gen_bank_6.u_ask.u_table.u_macro fakeram7_2048x39 + FIXED ( 355120 118790 ) FS + HALO 540 0 540 0 ;
- gen_bank_7.u_bid.u_table.u_macro fakeram7_2048x39 + FIXED ( 375450 118790 ) S + HALO 540 0 540 0 ;
- gen_bank_7.u_ask.u_table.u_macro fakeram7_2048x39 + FIXED ( 408470 118790 ) FS + HALO 540 0 540 0 ;
- gen_lane_0.u_framer.u_ring.u_macro fakeregfile_128x64 + FIXED ( 33158 4320 ) N + HALO 540 540 540 540 ;
- gen_lane_1.u_framer.u_ring.u_macro fakeregfile_128x64 + FIXED ( 87914 4320 ) N + HALO 540 540 540 540 ;
- gen_lane_2.u_framer.u_ring.u_macro fakeregfile_128x64 + FIXED ( 142616 4320 ) N + HALO 540 540 540 540 ;
- gen_lane_3.u_framer.u_ring.u_macro fakeregfile_128x64 + FIXED ( 197318 4320 ) N + HALO 540 540 540 540 ;
END COMPONENTS
PINS 1 ;
- feed_clk + NET feed_clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 61260 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
