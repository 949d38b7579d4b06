# As trace_good.def, but chain 16 starts at the spare flop in place of u_ahb.ahb_hrdata[0]
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mazurka_ofd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;
COMPONENTS 20 ;
    - g_lane\[0\].u_framer.win_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - g_lane\[0\].u_framer.win_data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2484 1080 ) N ;
    - g_lane\[0\].u_framer.win_data\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3888 1080 ) N ;
    - g_lane\[0\].u_framer.win_data\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5292 1080 ) N ;
    - g_lane\[0\].u_framer.win_data\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6696 1080 ) N ;
    - g_lane\[0\].u_framer.win_data\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8100 1080 ) N ;
    - g_lane\[0\].u_framer.win_data\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 9504 1080 ) N ;
    - g_lane\[0\].u_framer.win_data\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10908 1080 ) N ;
    - g_lane\[0\].u_framer.win_data\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 12312 1080 ) N ;
    - g_lane\[0\].u_framer.win_data\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 13716 1080 ) N ;
    - g_lane\[0\].u_framer.win_data\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 15120 1080 ) N ;
    - g_lane\[0\].u_framer.win_data\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 16524 1080 ) N ;
    - g_lane\[0\].u_framer.win_data\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 17928 1080 ) N ;
    - g_lane\[0\].u_framer.win_data\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 19332 1080 ) N ;
    - g_lane\[0\].u_framer.win_data\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20736 1080 ) N ;
    - g_lane\[0\].u_framer.win_data\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 22140 1080 ) N ;
    - u_ahb.ahb_hrdata\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 23544 1080 ) N ;
    - u_ahb.ahb_hrdata\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 24948 1080 ) N ;
    - spare_00_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 26352 1080 ) N ;
    - spare_00_TIELO_0 TIELOx1_ASAP7_75t_L + PLACED ( 27756 1080 ) N ;
END COMPONENTS
PINS 37 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - feed_clk + NET feed_clk + DIRECTION INPUT + USE CLOCK ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 39 ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_lane\[0\].u_framer.win_data\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( g_lane\[0\].u_framer.win_data\[0\]$_DFF_P_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( g_lane\[0\].u_framer.win_data\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[1] ( g_lane\[0\].u_framer.win_data\[1\]$_DFF_P_ QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( g_lane\[0\].u_framer.win_data\[2\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[2] ( g_lane\[0\].u_framer.win_data\[2\]$_DFF_P_ QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( g_lane\[0\].u_framer.win_data\[3\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[3] ( g_lane\[0\].u_framer.win_data\[3\]$_DFF_P_ QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( g_lane\[0\].u_framer.win_data\[4\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[4] ( g_lane\[0\].u_framer.win_data\[4\]$_DFF_P_ QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( g_lane\[0\].u_framer.win_data\[5\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[5] ( g_lane\[0\].u_framer.win_data\[5\]$_DFF_P_ QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( g_lane\[0\].u_framer.win_data\[6\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[6] ( g_lane\[0\].u_framer.win_data\[6\]$_DFF_P_ QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( g_lane\[0\].u_framer.win_data\[7\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[7] ( g_lane\[0\].u_framer.win_data\[7\]$_DFF_P_ QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( g_lane\[0\].u_framer.win_data\[8\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[8] ( g_lane\[0\].u_framer.win_data\[8\]$_DFF_P_ QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( g_lane\[0\].u_framer.win_data\[9\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[9] ( g_lane\[0\].u_framer.win_data\[9\]$_DFF_P_ QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( g_lane\[0\].u_framer.win_data\[10\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[10] ( g_lane\[0\].u_framer.win_data\[10\]$_DFF_P_ QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( g_lane\[0\].u_framer.win_data\[11\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[11] ( g_lane\[0\].u_framer.win_data\[11\]$_DFF_P_ QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( g_lane\[0\].u_framer.win_data\[12\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[12] ( g_lane\[0\].u_framer.win_data\[12\]$_DFF_P_ QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( g_lane\[0\].u_framer.win_data\[13\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[13] ( g_lane\[0\].u_framer.win_data\[13\]$_DFF_P_ QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( g_lane\[0\].u_framer.win_data\[14\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[14] ( g_lane\[0\].u_framer.win_data\[14\]$_DFF_P_ QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( g_lane\[0\].u_framer.win_data\[15\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[15] ( g_lane\[0\].u_framer.win_data\[15\]$_DFF_P_ QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( spare_00_SDFHx1_0 SI ) + USE SIGNAL ;
    - _00001_ ( spare_00_SDFHx1_0 QN ) ( u_ahb.ahb_hrdata\[1\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_out[16] ( u_ahb.ahb_hrdata\[1\]$_DFFE_PP_ QN ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - feed_clk ( PIN feed_clk ) ( g_lane\[0\].u_framer.win_data\[0\]$_DFF_P_ CLK )
      ( g_lane\[0\].u_framer.win_data\[1\]$_DFF_P_ CLK )
      ( g_lane\[0\].u_framer.win_data\[2\]$_DFF_P_ CLK )
      ( g_lane\[0\].u_framer.win_data\[3\]$_DFF_P_ CLK )
      ( g_lane\[0\].u_framer.win_data\[4\]$_DFF_P_ CLK )
      ( g_lane\[0\].u_framer.win_data\[5\]$_DFF_P_ CLK )
      ( g_lane\[0\].u_framer.win_data\[6\]$_DFF_P_ CLK )
      ( g_lane\[0\].u_framer.win_data\[7\]$_DFF_P_ CLK )
      ( g_lane\[0\].u_framer.win_data\[8\]$_DFF_P_ CLK )
      ( g_lane\[0\].u_framer.win_data\[9\]$_DFF_P_ CLK )
      ( g_lane\[0\].u_framer.win_data\[10\]$_DFF_P_ CLK )
      ( g_lane\[0\].u_framer.win_data\[11\]$_DFF_P_ CLK )
      ( g_lane\[0\].u_framer.win_data\[12\]$_DFF_P_ CLK )
      ( g_lane\[0\].u_framer.win_data\[13\]$_DFF_P_ CLK )
      ( g_lane\[0\].u_framer.win_data\[14\]$_DFF_P_ CLK )
      ( g_lane\[0\].u_framer.win_data\[15\]$_DFF_P_ CLK ) + USE CLOCK ;
    - fabric_clk ( PIN fabric_clk ) ( u_ahb.ahb_hrdata\[0\]$_DFFE_PP_ CLK )
      ( u_ahb.ahb_hrdata\[1\]$_DFFE_PP_ CLK ) ( spare_00_SDFHx1_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( g_lane\[0\].u_framer.win_data\[0\]$_DFF_P_ SE )
      ( g_lane\[0\].u_framer.win_data\[1\]$_DFF_P_ SE )
      ( g_lane\[0\].u_framer.win_data\[2\]$_DFF_P_ SE )
      ( g_lane\[0\].u_framer.win_data\[3\]$_DFF_P_ SE )
      ( g_lane\[0\].u_framer.win_data\[4\]$_DFF_P_ SE )
      ( g_lane\[0\].u_framer.win_data\[5\]$_DFF_P_ SE )
      ( g_lane\[0\].u_framer.win_data\[6\]$_DFF_P_ SE )
      ( g_lane\[0\].u_framer.win_data\[7\]$_DFF_P_ SE )
      ( g_lane\[0\].u_framer.win_data\[8\]$_DFF_P_ SE )
      ( g_lane\[0\].u_framer.win_data\[9\]$_DFF_P_ SE )
      ( g_lane\[0\].u_framer.win_data\[10\]$_DFF_P_ SE )
      ( g_lane\[0\].u_framer.win_data\[11\]$_DFF_P_ SE )
      ( g_lane\[0\].u_framer.win_data\[12\]$_DFF_P_ SE )
      ( g_lane\[0\].u_framer.win_data\[13\]$_DFF_P_ SE )
      ( g_lane\[0\].u_framer.win_data\[14\]$_DFF_P_ SE )
      ( g_lane\[0\].u_framer.win_data\[15\]$_DFF_P_ SE ) ( u_ahb.ahb_hrdata\[0\]$_DFFE_PP_ SE )
      ( u_ahb.ahb_hrdata\[1\]$_DFFE_PP_ SE ) ( spare_00_SDFHx1_0 SE ) + USE SIGNAL ;
    - spare_00_tie_0 ( spare_00_TIELO_0 L ) ( spare_00_SDFHx1_0 D )
      ( u_ahb.ahb_hrdata\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
END NETS
END DESIGN
