VERSION 5.8 ;
DESIGN route_case ;
UNITS DISTANCE MICRONS 1000 ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M8 2000 + SHAPE STRIPE ( 0 1000 ) ( 18000 1000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M8 2000 + SHAPE STRIPE ( 0 7000 ) ( 20000 7000 ) ;
END SPECIALNETS
NETS 4 ;
- kept ( u1 Y ) ( u2 A ) + USE SIGNAL
  + ROUTED M2 ( 1000 2000 ) ( 5000 * ) ;
- moved ( u3 Y ) ( u4 A ) + USE SIGNAL
  + ROUTED M3 ( 2000 3000 ) ( * 5000 )
  NEW M2 ( 2000 5000 ) ( 2500 * ) ;
- rewired ( u5 Y ) ( u6 A ) ( u7 A ) + USE SIGNAL
  + ROUTED M2 ( 3000 4000 ) ( 8000 * ) ;
- added ( u8 Y ) ( u9 A ) + USE SIGNAL
  + ROUTED M4 ( 9000 1000 ) ( * 4000 ) ;
END NETS
END DESIGN
