VERSION 5.8 ;
DESIGN case ;
NETS 3 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL ;
    - n2 ( u2 Y ) ( u3 A ) + USE SIGNAL ;
    - n3 ( u3 Y ) ( u5 A ) + USE SIGNAL
      + ROUTED M3 ( 900 300 ) ( * 800 ) ;
END NETS
END DESIGN
