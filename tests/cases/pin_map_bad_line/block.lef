VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fbc_port
  FOREIGN fbc_port 0 0 ;
  CLASS BLOCK ;
  SIZE 131.76 BY 69.12 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.928 0.084 38.952 ;
    END
  END core_clk
  PIN dp_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  131.69 19.584 131.76 ;
    END
  END dp_clk
  PIN dp_ca_ale
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  131.69 15.296 131.76 15.328 ;
    END
  END dp_ca_ale
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 62.313 130.68 62.601 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 61.929 130.68 62.217 ;
    END
  END VSS
END fbc_port

END LIBRARY
