# Cut-down placed layout for the floorplan check: rec1_data[5] on the north edge
# Expected: FAIL pins_sides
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
PINS 130 ;
- rec1_valid + NET rec1_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 322480 0 ) N ;
- rec1_ready + NET rec1_ready + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 323200 0 ) N ;
- rec1_data[0] + NET rec1_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 323920 0 ) N ;
- rec1_data[1] + NET rec1_data[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 324640 0 ) N ;
- rec1_data[2] + NET rec1_data[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 325360 0 ) N ;
- rec1_data[3] + NET rec1_data[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 326080 0 ) N ;
- rec1_data[4] + NET rec1_data[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 326800 0 ) N ;
- rec1_data[5] + NET rec1_data[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 200000 287550 ) N ;
- rec1_data[6] + NET rec1_data[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 328240 0 ) N ;
- rec1_data[7] + NET rec1_data[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 328960 0 ) N ;
- rec1_data[8] + NET rec1_data[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 329680 0 ) N ;
- rec1_data[9] + NET rec1_data[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 330400 0 ) N ;
- rec1_data[10] + NET rec1_data[10] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 331120 0 ) N ;
- rec1_data[11] + NET rec1_data[11] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 331840 0 ) N ;
- rec1_data[12] + NET rec1_data[12] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 332560 0 ) N ;
- rec1_data[13] + NET rec1_data[13] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 333280 0 ) N ;
- rec1_data[14] + NET rec1_data[14] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 334000 0 ) N ;
- rec1_data[15] + NET rec1_data[15] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 334720 0 ) N ;
- rec1_data[16] + NET rec1_data[16] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 335440 0 ) N ;
- rec1_data[17] + NET rec1_data[17] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 336160 0 ) N ;
- rec1_data[18] + NET rec1_data[18] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 336880 0 ) N ;
- rec1_data[19] + NET rec1_data[19] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 337600 0 ) N ;
- rec1_data[20] + NET rec1_data[20] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 338320 0 ) N ;
- rec1_data[21] + NET rec1_data[21] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 339040 0 ) N ;
- rec1_data[22] + NET rec1_data[22] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 339760 0 ) N ;
- rec1_data[23] + NET rec1_data[23] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 340480 0 ) N ;
- rec1_data[24] + NET rec1_data[24] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 341200 0 ) N ;
- rec1_data[25] + NET rec1_data[25] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 341920 0 ) N ;
- rec1_data[26] + NET rec1_data[26] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 342640 0 ) N ;
- rec1_data[27] + NET rec1_data[27] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 343360 0 ) N ;
- rec1_data[28] + NET rec1_data[28] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 344080 0 ) N ;
- rec1_data[29] + NET rec1_data[29] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 344800 0 ) N ;
- rec1_data[30] + NET rec1_data[30] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 345520 0 ) N ;
- rec1_data[31] + NET rec1_data[31] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 346240 0 ) N ;
- rec1_data[32] + NET rec1_data[32] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 346960 0 ) N ;
- rec1_data[33] + NET rec1_data[33] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 347680 0 ) N ;
- rec1_data[34] + NET rec1_data[34] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 348400 0 ) N ;
- rec1_data[35] + NET rec1_data[35] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 349120 0 ) N ;
- rec1_data[36] + NET rec1_data[36] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 349840 0 ) N ;
- rec1_data[37] + NET rec1_data[37] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 350560 0 ) N ;
- rec1_data[38] + NET rec1_data[38] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 351280 0 ) N ;
- rec1_data[39] + NET rec1_data[39] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 352000 0 ) N ;
- rec1_data[40] + NET rec1_data[40] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 352720 0 ) N ;
- rec1_data[41] + NET rec1_data[41] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 353440 0 ) N ;
- rec1_data[42] + NET rec1_data[42] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 354160 0 ) N ;
- rec1_data[43] + NET rec1_data[43] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 354880 0 ) N ;
- rec1_data[44] + NET rec1_data[44] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 355600 0 ) N ;
- rec1_data[45] + NET rec1_data[45] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 356320 0 ) N ;
- rec1_data[46] + NET rec1_data[46] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 357040 0 ) N ;
- rec1_data[47] + NET rec1_data[47] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 357760 0 ) N ;
- rec1_data[48] + NET rec1_data[48] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 358480 0 ) N ;
- rec1_data[49] + NET rec1_data[49] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 359200 0 ) N ;
- rec1_data[50] + NET rec1_data[50] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 359920 0 ) N ;
- rec1_data[51] + NET rec1_data[51] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 360640 0 ) N ;
- rec1_data[52] + NET rec1_data[52] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 361360 0 ) N ;
- rec1_data[53] + NET rec1_data[53] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 362080 0 ) N ;
- rec1_data[54] + NET rec1_data[54] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 362800 0 ) N ;
- rec1_data[55] + NET rec1_data[55] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 363520 0 ) N ;
- rec1_data[56] + NET rec1_data[56] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 364240 0 ) N ;
- rec1_data[57] + NET rec1_data[57] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 364960 0 ) N ;
- rec1_data[58] + NET rec1_data[58] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 365680 0 ) N ;
- rec1_data[59] + NET rec1_data[59] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 366400 0 ) N ;
- rec1_data[60] + NET rec1_data[60] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 367120 0 ) N ;
- rec1_data[61] + NET rec1_data[61] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 367840 0 ) N ;
- rec1_data[62] + NET rec1_data[62] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 368560 0 ) N ;
- rec1_data[63] + NET rec1_data[63] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 369280 0 ) N ;
- rec1_data[64] + NET rec1_data[64] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 370000 0 ) N ;
- rec1_data[65] + NET rec1_data[65] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 370720 0 ) N ;
- rec1_data[66] + NET rec1_data[66] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 371440 0 ) N ;
- rec1_data[67] + NET rec1_data[67] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 372160 0 ) N ;
- rec1_data[68] + NET rec1_data[68] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 372880 0 ) N ;
- rec1_data[69] + NET rec1_data[69] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 373600 0 ) N ;
- rec1_data[70] + NET rec1_data[70] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 374320 0 ) N ;
- rec1_data[71] + NET rec1_data[71] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 375040 0 ) N ;
- rec1_data[72] + NET rec1_data[72] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 375760 0 ) N ;
- rec1_data[73] + NET rec1_data[73] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 376480 0 ) N ;
- rec1_data[74] + NET rec1_data[74] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 377200 0 ) N ;
- rec1_data[75] + NET rec1_data[75] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 377920 0 ) N ;
- rec1_data[76] + NET rec1_data[76] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 378640 0 ) N ;
- rec1_data[77] + NET rec1_data[77] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 379360 0 ) N ;
- rec1_data[78] + NET rec1_data[78] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 380080 0 ) N ;
- rec1_data[79] + NET rec1_data[79] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 380800 0 ) N ;
- rec1_data[80] + NET rec1_data[80] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 381520 0 ) N ;
- rec1_data[81] + NET rec1_data[81] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 382240 0 ) N ;
- rec1_data[82] + NET rec1_data[82] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 382960 0 ) N ;
- rec1_data[83] + NET rec1_data[83] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 383680 0 ) N ;
- rec1_data[84] + NET rec1_data[84] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 384400 0 ) N ;
- rec1_data[85] + NET rec1_data[85] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 385120 0 ) N ;
- rec1_data[86] + NET rec1_data[86] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 385840 0 ) N ;
- rec1_data[87] + NET rec1_data[87] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 386560 0 ) N ;
- rec1_data[88] + NET rec1_data[88] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 387280 0 ) N ;
- rec1_data[89] + NET rec1_data[89] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 388000 0 ) N ;
- rec1_data[90] + NET rec1_data[90] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 388720 0 ) N ;
- rec1_data[91] + NET rec1_data[91] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 389440 0 ) N ;
- rec1_data[92] + NET rec1_data[92] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 390160 0 ) N ;
- rec1_data[93] + NET rec1_data[93] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 390880 0 ) N ;
- rec1_data[94] + NET rec1_data[94] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 391600 0 ) N ;
- rec1_data[95] + NET rec1_data[95] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 392320 0 ) N ;
- rec1_data[96] + NET rec1_data[96] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 393040 0 ) N ;
- rec1_data[97] + NET rec1_data[97] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 393760 0 ) N ;
- rec1_data[98] + NET rec1_data[98] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 394480 0 ) N ;
- rec1_data[99] + NET rec1_data[99] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 395200 0 ) N ;
- rec1_data[100] + NET rec1_data[100] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 395920 0 ) N ;
- rec1_data[101] + NET rec1_data[101] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 396640 0 ) N ;
- rec1_data[102] + NET rec1_data[102] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 397360 0 ) N ;
- rec1_data[103] + NET rec1_data[103] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 398080 0 ) N ;
- rec1_data[104] + NET rec1_data[104] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 398800 0 ) N ;
- rec1_data[105] + NET rec1_data[105] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 399520 0 ) N ;
- rec1_data[106] + NET rec1_data[106] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 400240 0 ) N ;
- rec1_data[107] + NET rec1_data[107] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 400960 0 ) N ;
- rec1_data[108] + NET rec1_data[108] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 401680 0 ) N ;
- rec1_data[109] + NET rec1_data[109] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 402400 0 ) N ;
- rec1_data[110] + NET rec1_data[110] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 403120 0 ) N ;
- rec1_data[111] + NET rec1_data[111] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 403840 0 ) N ;
- rec1_data[112] + NET rec1_data[112] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 404560 0 ) N ;
- rec1_data[113] + NET rec1_data[113] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 405280 0 ) N ;
- rec1_data[114] + NET rec1_data[114] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 406000 0 ) N ;
- rec1_data[115] + NET rec1_data[115] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 406720 0 ) N ;
- rec1_data[116] + NET rec1_data[116] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 407440 0 ) N ;
- rec1_data[117] + NET rec1_data[117] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 408160 0 ) N ;
- rec1_data[118] + NET rec1_data[118] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 408880 0 ) N ;
- rec1_data[119] + NET rec1_data[119] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 409600 0 ) N ;
- rec1_data[120] + NET rec1_data[120] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 410320 0 ) N ;
- rec1_data[121] + NET rec1_data[121] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 411040 0 ) N ;
- rec1_data[122] + NET rec1_data[122] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 411760 0 ) N ;
- rec1_data[123] + NET rec1_data[123] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 412480 0 ) N ;
- rec1_data[124] + NET rec1_data[124] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 413200 0 ) N ;
- rec1_data[125] + NET rec1_data[125] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 413920 0 ) N ;
- rec1_data[126] + NET rec1_data[126] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 414640 0 ) N ;
- rec1_data[127] + NET rec1_data[127] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 415360 0 ) N ;
END PINS
END DESIGN
