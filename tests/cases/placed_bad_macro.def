# Tiny placed layout for the constraint and supply check: the ring half outside the core and not fixed
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mazurka_ofd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 19440 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19710 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19980 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 20250 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 20520 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 20790 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 21060 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 21330 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 21600 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 21870 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 22140 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 22410 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 22680 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 22950 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 23220 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 23490 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 23760 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 24030 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 24300 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 24570 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 24840 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 25110 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 25380 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 25650 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 25920 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 26190 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 26460 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 26730 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 27000 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 27270 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 27540 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 27810 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1080 28080 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1080 28350 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1080 28620 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1080 28890 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1080 29160 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1080 29430 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1080 29700 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1080 29970 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1080 30240 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1080 30510 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1080 30780 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1080 31050 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1080 31320 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1080 31590 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1080 31860 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1080 32130 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1080 32400 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1080 32670 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1080 32940 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1080 33210 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1080 33480 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1080 33750 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1080 34020 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1080 34290 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1080 34560 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1080 34830 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1080 35100 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1080 35370 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1080 35640 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1080 35910 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1080 36180 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1080 36450 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1080 36720 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1080 36990 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1080 37260 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1080 37530 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1080 37800 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1080 38070 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1080 38340 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38610 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1080 38880 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1080 39150 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1080 39420 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1080 39690 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1080 39960 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1080 40230 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1080 40500 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1080 40770 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1080 41040 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1080 41310 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1080 41580 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1080 41850 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1080 42120 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 1080 42390 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1080 42660 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1080 42930 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 1080 43200 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 1080 43470 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 1080 43740 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 1080 44010 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 1080 44280 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 1080 44550 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 1080 44820 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 1080 45090 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 1080 45360 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 1080 45630 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 1080 45900 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 1080 46170 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 1080 46440 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 1080 46710 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 1080 46980 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 1080 47250 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 1080 47520 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 1080 47790 FS DO 515 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 1080 48060 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 1080 48330 FS DO 515 BY 1 STEP 54 0 ;
TRACKS X 116 DO 374 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 624 STEP 80 LAYER Pad ;
TRACKS X 116 DO 374 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 624 STEP 80 LAYER M9 ;
TRACKS X 116 DO 374 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 624 STEP 80 LAYER M8 ;
TRACKS X 16 DO 469 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 781 STEP 64 LAYER M7 ;
TRACKS X 60 DO 624 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 781 STEP 64 LAYER M6 ;
TRACKS X 12 DO 625 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1042 STEP 48 LAYER M5 ;
TRACKS X 45 DO 832 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 1042 STEP 48 LAYER M4 ;
TRACKS X 9 DO 833 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 1389 STEP 36 LAYER M3 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 185 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 185 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 185 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 185 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 185 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 185 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 185 STEP 270 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 1389 STEP 36 LAYER M1 ;
COMPONENTS 5 ;
    - inv0 INVx1_ASAP7_75t_R + PLACED ( 18360 35370 ) FS ;
    - inv1 INVx1_ASAP7_75t_R + PLACED ( 24300 30240 ) N ;
    - ring fakeregfile_128x64 + PLACED ( 25000 10032 ) N ;
    - stage0 DFFHQNx1_ASAP7_75t_R + PLACED ( 19818 32670 ) FS ;
    - stage1 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 35640 ) N ;
END COMPONENTS
PINS 4 ;
    - feed_clk + NET feed_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 41868 ) N ;
    - lane0_valid + NET lane0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 29958 25068 ) N ;
    - rec0_valid + NET rec0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 29958 24972 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 780 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 72 ;
    - d1 ( stage1 D ) ( ring wen_in ) ( ring ren_in ) ( inv0 Y ) + USE SIGNAL ;
    - feed_clk ( PIN feed_clk ) ( stage1 CLK ) ( stage0 CLK ) ( ring wclk ) ( ring rclk ) + USE SIGNAL ;
    - lane0_valid ( PIN lane0_valid ) ( stage0 D ) + USE SIGNAL ;
    - q0_n ( stage0 QN ) ( inv0 A ) + USE SIGNAL ;
    - q1_n ( stage1 QN ) ( inv1 A ) + USE SIGNAL ;
    - rdata[0] ( ring rdata_out[0] ) + USE SIGNAL ;
    - rdata[10] ( ring rdata_out[10] ) + USE SIGNAL ;
    - rdata[11] ( ring rdata_out[11] ) + USE SIGNAL ;
    - rdata[12] ( ring rdata_out[12] ) + USE SIGNAL ;
    - rdata[13] ( ring rdata_out[13] ) + USE SIGNAL ;
    - rdata[14] ( ring rdata_out[14] ) + USE SIGNAL ;
    - rdata[15] ( ring rdata_out[15] ) + USE SIGNAL ;
    - rdata[16] ( ring rdata_out[16] ) + USE SIGNAL ;
    - rdata[17] ( ring rdata_out[17] ) + USE SIGNAL ;
    - rdata[18] ( ring rdata_out[18] ) + USE SIGNAL ;
    - rdata[19] ( ring rdata_out[19] ) + USE SIGNAL ;
    - rdata[1] ( ring rdata_out[1] ) + USE SIGNAL ;
    - rdata[20] ( ring rdata_out[20] ) + USE SIGNAL ;
    - rdata[21] ( ring rdata_out[21] ) + USE SIGNAL ;
    - rdata[22] ( ring rdata_out[22] ) + USE SIGNAL ;
    - rdata[23] ( ring rdata_out[23] ) + USE SIGNAL ;
    - rdata[24] ( ring rdata_out[24] ) + USE SIGNAL ;
    - rdata[25] ( ring rdata_out[25] ) + USE SIGNAL ;
    - rdata[26] ( ring rdata_out[26] ) + USE SIGNAL ;
    - rdata[27] ( ring rdata_out[27] ) + USE SIGNAL ;
    - rdata[28] ( ring rdata_out[28] ) + USE SIGNAL ;
    - rdata[29] ( ring rdata_out[29] ) + USE SIGNAL ;
    - rdata[2] ( ring rdata_out[2] ) + USE SIGNAL ;
    - rdata[30] ( ring rdata_out[30] ) + USE SIGNAL ;
    - rdata[31] ( ring rdata_out[31] ) + USE SIGNAL ;
    - rdata[32] ( ring rdata_out[32] ) + USE SIGNAL ;
    - rdata[33] ( ring rdata_out[33] ) + USE SIGNAL ;
    - rdata[34] ( ring rdata_out[34] ) + USE SIGNAL ;
    - rdata[35] ( ring rdata_out[35] ) + USE SIGNAL ;
    - rdata[36] ( ring rdata_out[36] ) + USE SIGNAL ;
    - rdata[37] ( ring rdata_out[37] ) + USE SIGNAL ;
    - rdata[38] ( ring rdata_out[38] ) + USE SIGNAL ;
    - rdata[39] ( ring rdata_out[39] ) + USE SIGNAL ;
    - rdata[3] ( ring rdata_out[3] ) + USE SIGNAL ;
    - rdata[40] ( ring rdata_out[40] ) + USE SIGNAL ;
    - rdata[41] ( ring rdata_out[41] ) + USE SIGNAL ;
    - rdata[42] ( ring rdata_out[42] ) + USE SIGNAL ;
    - rdata[43] ( ring rdata_out[43] ) + USE SIGNAL ;
    - rdata[44] ( ring rdata_out[44] ) + USE SIGNAL ;
    - rdata[45] ( ring rdata_out[45] ) + USE SIGNAL ;
    - rdata[46] ( ring rdata_out[46] ) + USE SIGNAL ;
    - rdata[47] ( ring rdata_out[47] ) + USE SIGNAL ;
    - rdata[48] ( ring rdata_out[48] ) + USE SIGNAL ;
    - rdata[49] ( ring rdata_out[49] ) + USE SIGNAL ;
    - rdata[4] ( ring rdata_out[4] ) + USE SIGNAL ;
    - rdata[50] ( ring rdata_out[50] ) + USE SIGNAL ;
    - rdata[51] ( ring rdata_out[51] ) + USE SIGNAL ;
    - rdata[52] ( ring rdata_out[52] ) + USE SIGNAL ;
    - rdata[53] ( ring rdata_out[53] ) + USE SIGNAL ;
    - rdata[54] ( ring rdata_out[54] ) + USE SIGNAL ;
    - rdata[55] ( ring rdata_out[55] ) + USE SIGNAL ;
    - rdata[56] ( ring rdata_out[56] ) + USE SIGNAL ;
    - rdata[57] ( ring rdata_out[57] ) + USE SIGNAL ;
    - rdata[58] ( ring rdata_out[58] ) + USE SIGNAL ;
    - rdata[59] ( ring rdata_out[59] ) + USE SIGNAL ;
    - rdata[5] ( ring rdata_out[5] ) + USE SIGNAL ;
    - rdata[60] ( ring rdata_out[60] ) + USE SIGNAL ;
    - rdata[61] ( ring rdata_out[61] ) + USE SIGNAL ;
    - rdata[62] ( ring rdata_out[62] ) + USE SIGNAL ;
    - rdata[63] ( ring rdata_out[63] ) + USE SIGNAL ;
    - rdata[6] ( ring rdata_out[6] ) + USE SIGNAL ;
    - rdata[7] ( ring rdata_out[7] ) + USE SIGNAL ;
    - rdata[8] ( ring rdata_out[8] ) + USE SIGNAL ;
    - rdata[9] ( ring rdata_out[9] ) + USE SIGNAL ;
    - rec0_valid ( PIN rec0_valid ) ( inv1 Y ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - zero_ ( ring wmask_in[9] ) ( ring wmask_in[8] ) ( ring wmask_in[7] ) ( ring wmask_in[6] ) ( ring wmask_in[63] ) ( ring wmask_in[62] ) ( ring wmask_in[61] )
      ( ring wmask_in[60] ) ( ring wmask_in[5] ) ( ring wmask_in[59] ) ( ring wmask_in[58] ) ( ring wmask_in[57] ) ( ring wmask_in[56] ) ( ring wmask_in[55] ) ( ring wmask_in[54] )
      ( ring wmask_in[53] ) ( ring wmask_in[52] ) ( ring wmask_in[51] ) ( ring wmask_in[50] ) ( ring wmask_in[4] ) ( ring wmask_in[49] ) ( ring wmask_in[48] ) ( ring wmask_in[47] )
      ( ring wmask_in[46] ) ( ring wmask_in[45] ) ( ring wmask_in[44] ) ( ring wmask_in[43] ) ( ring wmask_in[42] ) ( ring wmask_in[41] ) ( ring wmask_in[40] ) ( ring wmask_in[3] )
      ( ring wmask_in[39] ) ( ring wmask_in[38] ) ( ring wmask_in[37] ) ( ring wmask_in[36] ) ( ring wmask_in[35] ) ( ring wmask_in[34] ) ( ring wmask_in[33] ) ( ring wmask_in[32] )
      ( ring wmask_in[31] ) ( ring wmask_in[30] ) ( ring wmask_in[2] ) ( ring wmask_in[29] ) ( ring wmask_in[28] ) ( ring wmask_in[27] ) ( ring wmask_in[26] ) ( ring wmask_in[25] )
      ( ring wmask_in[24] ) ( ring wmask_in[23] ) ( ring wmask_in[22] ) ( ring wmask_in[21] ) ( ring wmask_in[20] ) ( ring wmask_in[1] ) ( ring wmask_in[19] ) ( ring wmask_in[18] )
      ( ring wmask_in[17] ) ( ring wmask_in[16] ) ( ring wmask_in[15] ) ( ring wmask_in[14] ) ( ring wmask_in[13] ) ( ring wmask_in[12] ) ( ring wmask_in[11] ) ( ring wmask_in[10] )
      ( ring wmask_in[0] ) ( ring wdata_in[9] ) ( ring wdata_in[8] ) ( ring wdata_in[7] ) ( ring wdata_in[6] ) ( ring wdata_in[63] ) ( ring wdata_in[62] ) ( ring wdata_in[61] )
      ( ring wdata_in[60] ) ( ring wdata_in[5] ) ( ring wdata_in[59] ) ( ring wdata_in[58] ) ( ring wdata_in[57] ) ( ring wdata_in[56] ) ( ring wdata_in[55] ) ( ring wdata_in[54] )
      ( ring wdata_in[53] ) ( ring wdata_in[52] ) ( ring wdata_in[51] ) ( ring wdata_in[50] ) ( ring wdata_in[4] ) ( ring wdata_in[49] ) ( ring wdata_in[48] ) ( ring wdata_in[47] )
      ( ring wdata_in[46] ) ( ring wdata_in[45] ) ( ring wdata_in[44] ) ( ring wdata_in[43] ) ( ring wdata_in[42] ) ( ring wdata_in[41] ) ( ring wdata_in[40] ) ( ring wdata_in[3] )
      ( ring wdata_in[39] ) ( ring wdata_in[38] ) ( ring wdata_in[37] ) ( ring wdata_in[36] ) ( ring wdata_in[35] ) ( ring wdata_in[34] ) ( ring wdata_in[33] ) ( ring wdata_in[32] )
      ( ring wdata_in[31] ) ( ring wdata_in[30] ) ( ring wdata_in[2] ) ( ring wdata_in[29] ) ( ring wdata_in[28] ) ( ring wdata_in[27] ) ( ring wdata_in[26] ) ( ring wdata_in[25] )
      ( ring wdata_in[24] ) ( ring wdata_in[23] ) ( ring wdata_in[22] ) ( ring wdata_in[21] ) ( ring wdata_in[20] ) ( ring wdata_in[1] ) ( ring wdata_in[19] ) ( ring wdata_in[18] )
      ( ring wdata_in[17] ) ( ring wdata_in[16] ) ( ring wdata_in[15] ) ( ring wdata_in[14] ) ( ring wdata_in[13] ) ( ring wdata_in[12] ) ( ring wdata_in[11] ) ( ring wdata_in[10] )
      ( ring wdata_in[0] ) ( ring waddr_in[6] ) ( ring waddr_in[5] ) ( ring waddr_in[4] ) ( ring waddr_in[3] ) ( ring waddr_in[2] ) ( ring waddr_in[1] ) ( ring waddr_in[0] )
      ( ring raddr_in[6] ) ( ring raddr_in[5] ) ( ring raddr_in[4] ) ( ring raddr_in[3] ) ( ring raddr_in[2] ) ( ring raddr_in[1] ) ( ring raddr_in[0] ) + USE GROUND ;
END NETS
END DESIGN
