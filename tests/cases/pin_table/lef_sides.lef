# Written by make_faults.sh from good.lef: s/RECT 10\.0 0 10\.1 0\.5/RECT 19.5 5.0 20 5.1/
VERSION 5.8 ;
MACRO es_port
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN ing_d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.0 0 2.1 0.5 ;
    END
  END ing_d[0]
  PIN ing_d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.0 0 3.1 0.5 ;
    END
  END ing_d[1]
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 19.5 5.0 20 5.1 ;
    END
  END core_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0 2.0 20 2.5 ;
        RECT 0 6.0 20 6.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0 4.0 20 4.5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 20 10 ;
  END
END es_port
END LIBRARY
