# Cut-down placed layout for the floorplan check: ask table 3 at R0 in place of MX
# Expected: FAIL tables_orientation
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
COMPONENTS 56 ;
- gen_bank_0.u_bid.u_table.u_macro fakeram7_2048x39 + FIXED ( 2000 118790 ) S + HALO 540 0 540 0 ;
- gen_bank_0.u_ask.u_table.u_macro fakeram7_2048x39 + FIXED ( 35020 118790 ) FS + HALO 540 0 540 0 ;
- gen_bank_1.u_bid.u_table.u_macro fakeram7_2048x39 + FIXED ( 55350 118790 ) S + HALO 540 0 540 0 ;
- gen_bank_1.u_ask.u_table.u_macro fakeram7_2048x39 + FIXED ( 88370 118790 ) FS + HALO 540 0 540 0 ;
- gen_bank_2.u_bid.u_table.u_macro fakeram7_2048x39 + FIXED ( 108700 118790 ) S + HALO 540 0 540 0 ;
- gen_bank_2.u_ask.u_table.u_macro fakeram7_2048x39 + FIXED ( 141720 118790 ) FS + HALO 540 0 540 0 ;
- gen_bank_3.u_bid.u_table.u_macro fakeram7_2048x39 + FIXED ( 162050 118790 ) S + HALO 540 0 540 0 ;
- gen_bank_3.u_ask.u_table.u_macro fakeram7_2048x39 + FIXED ( 195070 118790 ) N + HALO 540 0 540 0 ;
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
- u_cfg.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 200000 88560 ) N ;
- u_chain0_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 83160 ) N ;
- u_chain0_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 30000 83700 ) N ;
- u_chain1_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 32160 83160 ) N ;
- u_chain1_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 32160 83700 ) N ;
- u_chain2_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 34320 83160 ) N ;
- u_chain2_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 34320 83700 ) N ;
- u_chain3_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 36480 83160 ) N ;
- u_chain3_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 36480 83700 ) N ;
- u_chain4_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 38640 83160 ) N ;
- u_chain4_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 38640 83700 ) N ;
- u_chain5_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 40800 83160 ) N ;
- u_chain5_buf BUFx2_ASAP7_75t_R + PLACED ( 60000 85860 ) N ;
- u_chain5_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 40800 83700 ) N ;
- u_chain6_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 42960 83160 ) N ;
- u_chain6_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 42960 83700 ) N ;
- u_chain7_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 45120 83160 ) N ;
- u_chain7_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 45120 83700 ) N ;
- u_chain8_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 47280 83160 ) N ;
- u_chain8_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 47280 83700 ) N ;
- u_chain9_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 49440 83160 ) N ;
- u_chain9_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 49440 83700 ) N ;
- u_chain10_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 51600 83160 ) N ;
- u_chain10_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 51600 83700 ) N ;
- u_chain11_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 53760 83160 ) N ;
- u_chain11_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 53760 83700 ) N ;
- u_chain12_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 55920 83160 ) N ;
- u_chain12_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 55920 83700 ) N ;
- u_chain13_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 58080 83160 ) N ;
- u_chain13_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 58080 83700 ) N ;
- u_chain14_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 60240 83160 ) N ;
- u_chain14_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 60240 83700 ) N ;
- u_chain15_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 62400 83160 ) N ;
- u_chain15_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 62400 83700 ) N ;
- u_chain16_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 64560 83160 ) N ;
- u_chain16_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 64560 83700 ) N ;
END COMPONENTS
END DESIGN
