VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN correlate_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 6 ;
    - u1 BUFx2_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - u2 BUFx2_ASAP7_75t_L + PLACED ( 6000 1000 ) N ;
    - u3 BUFx2_ASAP7_75t_L + PLACED ( 31000 12000 ) N ;
    - u4 BUFx2_ASAP7_75t_L + PLACED ( 51000 3000 ) N ;
    - u5 BUFx4_ASAP7_75t_L + PLACED ( 2000 1000 ) N ;
    - u6 DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 41000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 100000 * ) ;
END SPECIALNETS
NETS 4 ;
    - short_net ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 6000 * ) ;
    - bus\[0\] ( u1 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 31000 * )
      NEW M3 ( 31000 2000 ) ( * 12000 )
      NEW M2 ( 31000 2000 ) VIA23
      NEW M2 ( 1000 2000 ) RECT ( -9 -9 9 9 ) ;
    - a.b ( u1 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M4 ( 1000 3000 ) ( 51000 * ) ;
    - clk ( u5 Y ) ( u6 CLK ) + USE CLOCK
      + ROUTED M3 TAPER ( 2000 1000 ) ( * 41000 ) ;
END NETS
END DESIGN
