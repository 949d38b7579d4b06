# Cut-down placed layout for the floorplan check: input B of group 2's NAND2 left floating
# Expected: FAIL spares_ties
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
COMPONENTS 64 ;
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
- spare_00_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 54272 30780 ) N ;
- spare_00_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 55622 30780 ) N ;
- spare_00_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 55946 30780 ) N ;
- spare_00_TIELO_0 TIELOx1_ASAP7_75t_L + PLACED ( 56108 30780 ) N ;
- spare_00_TIELO_1 TIELOx1_ASAP7_75t_L + PLACED ( 56270 30780 ) N ;
- spare_01_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 161030 30780 ) N ;
- spare_01_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 162380 30780 ) N ;
- spare_01_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 162704 30780 ) N ;
- spare_01_TIELO_0 TIELOx1_ASAP7_75t_L + PLACED ( 162866 30780 ) N ;
- spare_01_TIELO_1 TIELOx1_ASAP7_75t_L + PLACED ( 163028 30780 ) N ;
- spare_02_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 267788 30780 ) N ;
- spare_02_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 269138 30780 ) N ;
- spare_02_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 269462 30780 ) N ;
- spare_02_TIELO_0 TIELOx1_ASAP7_75t_L + PLACED ( 269624 30780 ) N ;
- spare_02_TIELO_1 TIELOx1_ASAP7_75t_L + PLACED ( 269786 30780 ) N ;
- spare_03_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 374546 30780 ) N ;
- spare_03_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 375896 30780 ) N ;
- spare_03_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 376220 30780 ) N ;
- spare_03_TIELO_0 TIELOx1_ASAP7_75t_L + PLACED ( 376382 30780 ) N ;
- spare_03_TIELO_1 TIELOx1_ASAP7_75t_L + PLACED ( 376544 30780 ) N ;
- spare_04_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 54272 88560 ) N ;
- spare_04_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 55622 88560 ) N ;
- spare_04_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 55946 88560 ) N ;
- spare_04_TIELO_0 TIELOx1_ASAP7_75t_L + PLACED ( 56108 88560 ) N ;
- spare_04_TIELO_1 TIELOx1_ASAP7_75t_L + PLACED ( 56270 88560 ) N ;
- spare_05_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 161030 88560 ) N ;
- spare_05_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 162380 88560 ) N ;
- spare_05_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 162704 88560 ) N ;
- spare_05_TIELO_0 TIELOx1_ASAP7_75t_L + PLACED ( 162866 88560 ) N ;
- spare_05_TIELO_1 TIELOx1_ASAP7_75t_L + PLACED ( 163028 88560 ) N ;
- spare_06_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 267788 88560 ) N ;
- spare_06_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 269138 88560 ) N ;
- spare_06_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 269462 88560 ) N ;
- spare_06_TIELO_0 TIELOx1_ASAP7_75t_L + PLACED ( 269624 88560 ) N ;
- spare_06_TIELO_1 TIELOx1_ASAP7_75t_L + PLACED ( 269786 88560 ) N ;
- spare_07_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 374546 88560 ) N ;
- spare_07_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 375896 88560 ) N ;
- spare_07_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 376220 88560 ) N ;
- spare_07_TIELO_0 TIELOx1_ASAP7_75t_L + PLACED ( 376382 88560 ) N ;
- spare_07_TIELO_1 TIELOx1_ASAP7_75t_L + PLACED ( 376544 88560 ) N ;
- u_config.u_rev_tie.g_bit\[0\].g_low.u_tie TIELOx1_ASAP7_75t_L + PLACED ( 161138 88830 ) N ;
- u_config.u_rev_tie.g_bit\[1\].g_low.u_tie TIELOx1_ASAP7_75t_L + PLACED ( 161300 88830 ) N ;
- u_config.u_rev_tie.g_bit\[2\].g_low.u_tie TIELOx1_ASAP7_75t_L + PLACED ( 161462 88830 ) N ;
- u_config.u_rev_tie.g_bit\[3\].g_low.u_tie TIELOx1_ASAP7_75t_L + PLACED ( 161624 88830 ) N ;
END COMPONENTS
NETS 16 ;
- spare_00_tie_0 ( spare_00_TIELO_0 L ) ( spare_00_SDFHx1_0 CLK ) ( spare_00_SDFHx1_0 D ) ( spare_00_SDFHx1_0 SE ) ( spare_00_SDFHx1_0 SI ) ;
- spare_00_tie_1 ( spare_00_TIELO_1 L ) ( spare_00_NAND2x1_0 A ) ( spare_00_NAND2x1_0 B ) ;
- spare_01_tie_0 ( spare_01_TIELO_0 L ) ( spare_01_SDFHx1_0 CLK ) ( spare_01_SDFHx1_0 D ) ( spare_01_SDFHx1_0 SE ) ( spare_01_SDFHx1_0 SI ) ;
- spare_01_tie_1 ( spare_01_TIELO_1 L ) ( spare_01_NAND2x1_0 A ) ( spare_01_NAND2x1_0 B ) ;
- spare_02_tie_0 ( spare_02_TIELO_0 L ) ( spare_02_SDFHx1_0 CLK ) ( spare_02_SDFHx1_0 D ) ( spare_02_SDFHx1_0 SE ) ( spare_02_SDFHx1_0 SI ) ;
- spare_02_tie_1 ( spare_02_TIELO_1 L ) ( spare_02_NAND2x1_0 A ) ;
- spare_03_tie_0 ( spare_03_TIELO_0 L ) ( spare_03_SDFHx1_0 CLK ) ( spare_03_SDFHx1_0 D ) ( spare_03_SDFHx1_0 SE ) ( spare_03_SDFHx1_0 SI ) ;
- spare_03_tie_1 ( spare_03_TIELO_1 L ) ( spare_03_NAND2x1_0 A ) ( spare_03_NAND2x1_0 B ) ;
- spare_04_tie_0 ( spare_04_TIELO_0 L ) ( spare_04_SDFHx1_0 CLK ) ( spare_04_SDFHx1_0 D ) ( spare_04_SDFHx1_0 SE ) ( spare_04_SDFHx1_0 SI ) ;
- spare_04_tie_1 ( spare_04_TIELO_1 L ) ( spare_04_NAND2x1_0 A ) ( spare_04_NAND2x1_0 B ) ;
- spare_05_tie_0 ( spare_05_TIELO_0 L ) ( spare_05_SDFHx1_0 CLK ) ( spare_05_SDFHx1_0 D ) ( spare_05_SDFHx1_0 SE ) ( spare_05_SDFHx1_0 SI ) ;
- spare_05_tie_1 ( spare_05_TIELO_1 L ) ( spare_05_NAND2x1_0 A ) ( spare_05_NAND2x1_0 B ) ;
- spare_06_tie_0 ( spare_06_TIELO_0 L ) ( spare_06_SDFHx1_0 CLK ) ( spare_06_SDFHx1_0 D ) ( spare_06_SDFHx1_0 SE ) ( spare_06_SDFHx1_0 SI ) ;
- spare_06_tie_1 ( spare_06_TIELO_1 L ) ( spare_06_NAND2x1_0 A ) ( spare_06_NAND2x1_0 B ) ;
- spare_07_tie_0 ( spare_07_TIELO_0 L ) ( spare_07_SDFHx1_0 CLK ) ( spare_07_SDFHx1_0 D ) ( spare_07_SDFHx1_0 SE ) ( spare_07_SDFHx1_0 SI ) ;
- spare_07_tie_1 ( spare_07_TIELO_1 L ) ( spare_07_NAND2x1_0 A ) ( spare_07_NAND2x1_0 B ) ;
END NETS
END DESIGN
