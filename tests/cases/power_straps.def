# Two M7 strap pairs; power_straps_shifted.def moves one VDD strap by 1 um
VERSION 5.8 ;
DESIGN power_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 5024 2151 ) ( 5024 37849 )
      NEW M7 544 + SHAPE STRIPE ( 15824 2151 ) ( 15824 37849 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 4160 2151 ) ( 4160 37849 )
      NEW M7 544 + SHAPE STRIPE ( 14960 2151 ) ( 14960 37849 ) ;
END SPECIALNETS
END DESIGN
