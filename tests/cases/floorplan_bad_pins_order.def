# Cut-down placed layout for the floorplan check: lane2_data bits 10 and 11 swapped
# Expected: FAIL pins_south_order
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
PINS 76 ;
- lane2_valid + NET lane2_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 119440 0 ) N ;
- lane2_ready + NET lane2_ready + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 120160 0 ) N ;
- lane2_start + NET lane2_start + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 120880 0 ) N ;
- lane2_end + NET lane2_end + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 121600 0 ) N ;
- lane2_byte_valid[0] + NET lane2_byte_valid[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 122320 0 ) N ;
- lane2_byte_valid[1] + NET lane2_byte_valid[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 123040 0 ) N ;
- lane2_byte_valid[2] + NET lane2_byte_valid[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 123760 0 ) N ;
- lane2_byte_valid[3] + NET lane2_byte_valid[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 124480 0 ) N ;
- lane2_byte_valid[4] + NET lane2_byte_valid[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 125200 0 ) N ;
- lane2_byte_valid[5] + NET lane2_byte_valid[5] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 125920 0 ) N ;
- lane2_byte_valid[6] + NET lane2_byte_valid[6] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 126640 0 ) N ;
- lane2_byte_valid[7] + NET lane2_byte_valid[7] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 127360 0 ) N ;
- lane2_data[0] + NET lane2_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 128080 0 ) N ;
- lane2_data[1] + NET lane2_data[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 128800 0 ) N ;
- lane2_data[2] + NET lane2_data[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 129520 0 ) N ;
- lane2_data[3] + NET lane2_data[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 130240 0 ) N ;
- lane2_data[4] + NET lane2_data[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 130960 0 ) N ;
- lane2_data[5] + NET lane2_data[5] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 131680 0 ) N ;
- lane2_data[6] + NET lane2_data[6] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 132400 0 ) N ;
- lane2_data[7] + NET lane2_data[7] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 133120 0 ) N ;
- lane2_data[8] + NET lane2_data[8] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 133840 0 ) N ;
- lane2_data[9] + NET lane2_data[9] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 134560 0 ) N ;
- lane2_data[10] + NET lane2_data[10] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 136000 0 ) N ;
- lane2_data[11] + NET lane2_data[11] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 135280 0 ) N ;
- lane2_data[12] + NET lane2_data[12] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 136720 0 ) N ;
- lane2_data[13] + NET lane2_data[13] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 137440 0 ) N ;
- lane2_data[14] + NET lane2_data[14] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 138160 0 ) N ;
- lane2_data[15] + NET lane2_data[15] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 138880 0 ) N ;
- lane2_data[16] + NET lane2_data[16] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 139600 0 ) N ;
- lane2_data[17] + NET lane2_data[17] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 140320 0 ) N ;
- lane2_data[18] + NET lane2_data[18] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 141040 0 ) N ;
- lane2_data[19] + NET lane2_data[19] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 141760 0 ) N ;
- lane2_data[20] + NET lane2_data[20] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 142480 0 ) N ;
- lane2_data[21] + NET lane2_data[21] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 143200 0 ) N ;
- lane2_data[22] + NET lane2_data[22] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 143920 0 ) N ;
- lane2_data[23] + NET lane2_data[23] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 144640 0 ) N ;
- lane2_data[24] + NET lane2_data[24] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 145360 0 ) N ;
- lane2_data[25] + NET lane2_data[25] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 146080 0 ) N ;
- lane2_data[26] + NET lane2_data[26] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 146800 0 ) N ;
- lane2_data[27] + NET lane2_data[27] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 147520 0 ) N ;
- lane2_data[28] + NET lane2_data[28] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 148240 0 ) N ;
- lane2_data[29] + NET lane2_data[29] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 148960 0 ) N ;
- lane2_data[30] + NET lane2_data[30] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 149680 0 ) N ;
- lane2_data[31] + NET lane2_data[31] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 150400 0 ) N ;
- lane2_data[32] + NET lane2_data[32] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 151120 0 ) N ;
- lane2_data[33] + NET lane2_data[33] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 151840 0 ) N ;
- lane2_data[34] + NET lane2_data[34] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 152560 0 ) N ;
- lane2_data[35] + NET lane2_data[35] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 153280 0 ) N ;
- lane2_data[36] + NET lane2_data[36] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 154000 0 ) N ;
- lane2_data[37] + NET lane2_data[37] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 154720 0 ) N ;
- lane2_data[38] + NET lane2_data[38] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 155440 0 ) N ;
- lane2_data[39] + NET lane2_data[39] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 156160 0 ) N ;
- lane2_data[40] + NET lane2_data[40] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 156880 0 ) N ;
- lane2_data[41] + NET lane2_data[41] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 157600 0 ) N ;
- lane2_data[42] + NET lane2_data[42] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 158320 0 ) N ;
- lane2_data[43] + NET lane2_data[43] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 159040 0 ) N ;
- lane2_data[44] + NET lane2_data[44] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 159760 0 ) N ;
- lane2_data[45] + NET lane2_data[45] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 160480 0 ) N ;
- lane2_data[46] + NET lane2_data[46] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 161200 0 ) N ;
- lane2_data[47] + NET lane2_data[47] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 161920 0 ) N ;
- lane2_data[48] + NET lane2_data[48] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 162640 0 ) N ;
- lane2_data[49] + NET lane2_data[49] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 163360 0 ) N ;
- lane2_data[50] + NET lane2_data[50] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 164080 0 ) N ;
- lane2_data[51] + NET lane2_data[51] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 164800 0 ) N ;
- lane2_data[52] + NET lane2_data[52] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 165520 0 ) N ;
- lane2_data[53] + NET lane2_data[53] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 166240 0 ) N ;
- lane2_data[54] + NET lane2_data[54] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 166960 0 ) N ;
- lane2_data[55] + NET lane2_data[55] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 167680 0 ) N ;
- lane2_data[56] + NET lane2_data[56] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 168400 0 ) N ;
- lane2_data[57] + NET lane2_data[57] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 169120 0 ) N ;
- lane2_data[58] + NET lane2_data[58] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 169840 0 ) N ;
- lane2_data[59] + NET lane2_data[59] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 170560 0 ) N ;
- lane2_data[60] + NET lane2_data[60] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 171280 0 ) N ;
- lane2_data[61] + NET lane2_data[61] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 172000 0 ) N ;
- lane2_data[62] + NET lane2_data[62] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 172720 0 ) N ;
- lane2_data[63] + NET lane2_data[63] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 173440 0 ) N ;
END PINS
END DESIGN
