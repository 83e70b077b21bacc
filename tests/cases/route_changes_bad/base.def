VERSION 5.8 ;
DESIGN route_case ;
UNITS DISTANCE MICRONS 1000 ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M8 2000 + SHAPE STRIPE ( 0 1000 ) ( 20000 1000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M8 2000 + SHAPE STRIPE ( 0 7000 ) ( 20000 7000 ) ;
END SPECIALNETS
NETS 3 ;
- kept ( u1 Y ) ( u2 A ) + USE SIGNAL
  + ROUTED M2 ( 1000 2000 ) ( 5000 * ) ;
- moved ( u3 Y ) ( u4 A ) + USE SIGNAL
  + ROUTED M3 ( 2000 3000 ) ( * 6000 ) ;
- rewired ( u5 Y ) ( u6 A ) + USE SIGNAL
  + ROUTED M2 ( 3000 4000 ) ( 8000 * ) ;
END NETS
END DESIGN
