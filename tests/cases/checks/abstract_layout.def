# Layout of the abstract case: Metal5 wires on a band centre and next to a reserved track, and a 1 um strap
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abstract_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 10080 ) ;
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal5 1000 + SHAPE STRIPE ( 0 4200 ) ( 20160 4200 ) ;
END SPECIALNETS
NETS 2 ;
    - band_centre
      + ROUTED Metal5 ( 1000 840 ) ( 15000 840 ) ;
    - next_to_reserved
      + ROUTED Metal5 ( 2000 2940 ) ( 12000 2940 ) ;
END NETS
END DESIGN
