# Abstract of the case with the Metal5 obstruction between the first two reserved tracks left out, over the layout's wire at y = 0.84 um
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO abstract_case
  FOREIGN abstract_case 0 0 ;
  CLASS BLOCK ;
  SIZE 20.16 BY 10.08 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  5.18 9.36 5.38 10.08 ;
    END
  END data_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 2.5 20.16 5.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 6.5 20.16 9.5 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 20.16 10.08 ;
    LAYER Metal2 ;
     RECT  0 0 20.16 10.08 ;
    LAYER Metal3 ;
     RECT  0 0 20.16 10.08 ;
    LAYER Metal4 ;
     RECT  0 0 20.16 10.08 ;
    LAYER Metal5 DESIGNRULEWIDTH 0.2 ;
     RECT  0 1.990 20.16 3.050 ;
     RECT  0 3.670 20.16 4.730 ;
     RECT  0 5.350 20.16 6.410 ;
     RECT  0 7.030 20.16 8.090 ;
     RECT  0 8.710 20.16 9.770 ;
    LAYER TopMetal1 ;
     RECT  0 0 20.16 10.08 ;
  END
END abstract_case

END LIBRARY
