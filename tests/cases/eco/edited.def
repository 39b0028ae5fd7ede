VERSION 5.8 ;
DESIGN case ;
NETS 3 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 1100 * ) ;
    - n2 ( u2 Y ) ( u3 A ) + USE SIGNAL ;
    - n3 ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 100 300 ) ( 900 * ) ;
END NETS
END DESIGN
