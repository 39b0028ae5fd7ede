VERSION 5.8 ;
DESIGN case ;
UNITSPERMICRON 1000 ;
COMPONENTS 2 ;
    - u1 INVx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u2 INVx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 100 + SHAPE STRIPE ( 0 500 ) ( 2000 500 ) ;
END SPECIALNETS
NETS 2 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 600 * ) NEW M3 ( 600 100 ) ( 1100 * ) ;
    - n2 ( u2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
