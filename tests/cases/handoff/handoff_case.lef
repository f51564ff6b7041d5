# Abstract of the self-test netlist with the pin of in_data[2] left out
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_case
  FOREIGN handoff_case 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  19.92 0 20.16 1 ;
    END
  END clk
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 10.8 1 11.04 ;
    END
  END in_data[0]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 12.48 1 12.72 ;
    END
  END in_data[1]
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 15.84 1 16.08 ;
    END
  END in_data[3]
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 17.52 1 17.76 ;
    END
  END in_valid
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  39 12.48 40 12.72 ;
    END
  END out_data[0]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  39 14.16 40 14.4 ;
    END
  END out_data[1]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  39 15.84 40 16.08 ;
    END
  END out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  22.32 0 22.56 1 ;
    END
  END rst_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  10 3 14 27 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  26 3 30 27 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT  0.000 0.000 40.000 30.000 ;
    LAYER Metal2 ;
      RECT  0.000 0.000 40.000 30.000 ;
    LAYER Metal3 ;
      RECT  1.420 0.000 38.580 30.000 ;
    LAYER Metal4 ;
      RECT  0.000 1.480 40.000 30.000 ;
    LAYER Metal5 ;
      RECT  0.000 0.000 40.000 30.000 ;
    LAYER TopMetal1 ;
      RECT  0.000 0.000 40.000 30.000 ;
  END
END handoff_case
END LIBRARY
