# Cut-down placed layout for the floorplan check: the fabric chain ends on a feed_clk flop
# Expected: FAIL scan_chains_clock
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
PINS 37 ;
- feed_clk + NET feed_clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 20000 ) N ;
- fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 20960 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 106400 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 107360 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 108320 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 109280 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 110240 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 111200 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 112160 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 113120 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 114080 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 115040 ) N ;
- scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 116000 ) N ;
- scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 116960 ) N ;
- scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 117920 ) N ;
- scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 118880 ) N ;
- scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 119840 ) N ;
- scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 120800 ) N ;
- scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 121760 ) N ;
- scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 122720 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 123680 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 124640 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 125600 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 126560 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 127520 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 128480 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 129440 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 130400 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 131360 ) N ;
- scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 132320 ) N ;
- scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 133280 ) N ;
- scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 134240 ) N ;
- scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 135200 ) N ;
- scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 136160 ) N ;
- scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 137120 ) N ;
- scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 138080 ) N ;
- scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 139040 ) N ;
END PINS
NETS 56 ;
- feed_clk ( PIN feed_clk ) ( u_cfg.u_gate.u_icg CLK ) ( u_chain0_reg0 CLK ) ( u_chain0_reg1 CLK ) ( u_chain1_reg0 CLK ) ( u_chain1_reg1 CLK ) ( u_chain2_reg0 CLK ) ( u_chain2_reg1 CLK ) ( u_chain4_reg0 CLK ) ( u_chain4_reg1 CLK ) ( u_chain5_reg0 CLK ) ( u_chain5_reg1 CLK ) ( u_chain6_reg0 CLK ) ( u_chain6_reg1 CLK ) ( u_chain7_reg0 CLK ) ( u_chain7_reg1 CLK ) ( u_chain8_reg0 CLK ) ( u_chain8_reg1 CLK ) ( u_chain9_reg0 CLK ) ( u_chain9_reg1 CLK ) ( u_chain10_reg0 CLK ) ( u_chain10_reg1 CLK ) ( u_chain11_reg0 CLK ) ( u_chain11_reg1 CLK ) ( u_chain12_reg0 CLK ) ( u_chain12_reg1 CLK ) ( u_chain13_reg0 CLK ) ( u_chain13_reg1 CLK ) ( u_chain14_reg0 CLK ) ( u_chain14_reg1 CLK ) ( u_chain15_reg0 CLK ) ( u_chain15_reg1 CLK ) ( u_chain16_reg1 CLK ) ;
- fabric_clk ( PIN fabric_clk ) ( u_chain16_reg0 CLK ) ;
- scan_en ( PIN scan_en ) ( u_cfg.u_gate.u_icg SE ) ( u_chain0_reg0 SE ) ( u_chain0_reg1 SE ) ( u_chain1_reg0 SE ) ( u_chain1_reg1 SE ) ( u_chain2_reg0 SE ) ( u_chain2_reg1 SE ) ( u_chain3_reg0 SE ) ( u_chain3_reg1 SE ) ( u_chain4_reg0 SE ) ( u_chain4_reg1 SE ) ( u_chain5_reg0 SE ) ( u_chain5_reg1 SE ) ( u_chain6_reg0 SE ) ( u_chain6_reg1 SE ) ( u_chain7_reg0 SE ) ( u_chain7_reg1 SE ) ( u_chain8_reg0 SE ) ( u_chain8_reg1 SE ) ( u_chain9_reg0 SE ) ( u_chain9_reg1 SE ) ( u_chain10_reg0 SE ) ( u_chain10_reg1 SE ) ( u_chain11_reg0 SE ) ( u_chain11_reg1 SE ) ( u_chain12_reg0 SE ) ( u_chain12_reg1 SE ) ( u_chain13_reg0 SE ) ( u_chain13_reg1 SE ) ( u_chain14_reg0 SE ) ( u_chain14_reg1 SE ) ( u_chain15_reg0 SE ) ( u_chain15_reg1 SE ) ( u_chain16_reg0 SE ) ( u_chain16_reg1 SE ) ;
- gclk ( u_cfg.u_gate.u_icg GCLK ) ( u_chain3_reg0 CLK ) ( u_chain3_reg1 CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_chain0_reg0 SI ) ;
- n_chain0_q0 ( u_chain0_reg0 QN ) ( u_chain0_reg1 SI ) ;
- n_chain0_q1 ( u_chain0_reg1 QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_chain1_reg0 SI ) ;
- n_chain1_q0 ( u_chain1_reg0 QN ) ( u_chain1_reg1 SI ) ;
- n_chain1_q1 ( u_chain1_reg1 QN ) ( PIN scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ( u_chain2_reg0 SI ) ;
- n_chain2_q0 ( u_chain2_reg0 QN ) ( u_chain2_reg1 SI ) ;
- n_chain2_q1 ( u_chain2_reg1 QN ) ( PIN scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ( u_chain3_reg0 SI ) ;
- n_chain3_q0 ( u_chain3_reg0 QN ) ( u_chain3_reg1 SI ) ;
- n_chain3_q1 ( u_chain3_reg1 QN ) ( PIN scan_out[3] ) ;
- scan_in[4] ( PIN scan_in[4] ) ( u_chain4_reg0 SI ) ;
- n_chain4_q0 ( u_chain4_reg0 QN ) ( u_chain4_reg1 SI ) ;
- n_chain4_q1 ( u_chain4_reg1 QN ) ( PIN scan_out[4] ) ;
- scan_in[5] ( PIN scan_in[5] ) ( u_chain5_reg0 SI ) ;
- n_chain5_q0 ( u_chain5_reg0 QN ) ( u_chain5_buf A ) ;
- n_chain5_buf ( u_chain5_buf Y ) ( u_chain5_reg1 SI ) ;
- n_chain5_q1 ( u_chain5_reg1 QN ) ( PIN scan_out[5] ) ;
- scan_in[6] ( PIN scan_in[6] ) ( u_chain6_reg0 SI ) ;
- n_chain6_q0 ( u_chain6_reg0 QN ) ( u_chain6_reg1 SI ) ;
- n_chain6_q1 ( u_chain6_reg1 QN ) ( PIN scan_out[6] ) ;
- scan_in[7] ( PIN scan_in[7] ) ( u_chain7_reg0 SI ) ;
- n_chain7_q0 ( u_chain7_reg0 QN ) ( u_chain7_reg1 SI ) ;
- n_chain7_q1 ( u_chain7_reg1 QN ) ( PIN scan_out[7] ) ;
- scan_in[8] ( PIN scan_in[8] ) ( u_chain8_reg0 SI ) ;
- n_chain8_q0 ( u_chain8_reg0 QN ) ( u_chain8_reg1 SI ) ;
- n_chain8_q1 ( u_chain8_reg1 QN ) ( PIN scan_out[8] ) ;
- scan_in[9] ( PIN scan_in[9] ) ( u_chain9_reg0 SI ) ;
- n_chain9_q0 ( u_chain9_reg0 QN ) ( u_chain9_reg1 SI ) ;
- n_chain9_q1 ( u_chain9_reg1 QN ) ( PIN scan_out[9] ) ;
- scan_in[10] ( PIN scan_in[10] ) ( u_chain10_reg0 SI ) ;
- n_chain10_q0 ( u_chain10_reg0 QN ) ( u_chain10_reg1 SI ) ;
- n_chain10_q1 ( u_chain10_reg1 QN ) ( PIN scan_out[10] ) ;
- scan_in[11] ( PIN scan_in[11] ) ( u_chain11_reg0 SI ) ;
- n_chain11_q0 ( u_chain11_reg0 QN ) ( u_chain11_reg1 SI ) ;
- n_chain11_q1 ( u_chain11_reg1 QN ) ( PIN scan_out[11] ) ;
- scan_in[12] ( PIN scan_in[12] ) ( u_chain12_reg0 SI ) ;
- n_chain12_q0 ( u_chain12_reg0 QN ) ( u_chain12_reg1 SI ) ;
- n_chain12_q1 ( u_chain12_reg1 QN ) ( PIN scan_out[12] ) ;
- scan_in[13] ( PIN scan_in[13] ) ( u_chain13_reg0 SI ) ;
- n_chain13_q0 ( u_chain13_reg0 QN ) ( u_chain13_reg1 SI ) ;
- n_chain13_q1 ( u_chain13_reg1 QN ) ( PIN scan_out[13] ) ;
- scan_in[14] ( PIN scan_in[14] ) ( u_chain14_reg0 SI ) ;
- n_chain14_q0 ( u_chain14_reg0 QN ) ( u_chain14_reg1 SI ) ;
- n_chain14_q1 ( u_chain14_reg1 QN ) ( PIN scan_out[14] ) ;
- scan_in[15] ( PIN scan_in[15] ) ( u_chain15_reg0 SI ) ;
- n_chain15_q0 ( u_chain15_reg0 QN ) ( u_chain15_reg1 SI ) ;
- n_chain15_q1 ( u_chain15_reg1 QN ) ( PIN scan_out[15] ) ;
- scan_in[16] ( PIN scan_in[16] ) ( u_chain16_reg0 SI ) ;
- n_chain16_q0 ( u_chain16_reg0 QN ) ( u_chain16_reg1 SI ) ;
- n_chain16_q1 ( u_chain16_reg1 QN ) ( PIN scan_out[16] ) ;
END NETS
END DESIGN
