# ======================================================================
# es_pll.lef: abstract of the clock PLL
# ======================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO es_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN es_pll 0 0 ;
  SIZE 40.000 BY 30.000 ;
  SYMMETRY X Y ;

  # Signal pins on M5 along the south edge, 1.92 um apart
  PIN cfg[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.728 0.000 1.752 0.600 ;
    END
  END cfg[0]

  PIN cfg[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.648 0.000 3.672 0.600 ;
    END
  END cfg[1]

  PIN cfg[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.568 0.000 5.592 0.600 ;
    END
  END cfg[2]

  PIN cfg[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.488 0.000 7.512 0.600 ;
    END
  END cfg[3]

  PIN cfg[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.408 0.000 9.432 0.600 ;
    END
  END cfg[4]

  PIN cfg[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.328 0.000 11.352 0.600 ;
    END
  END cfg[5]

  PIN cfg[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.248 0.000 13.272 0.600 ;
    END
  END cfg[6]

  PIN cfg[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.168 0.000 15.192 0.600 ;
    END
  END cfg[7]

  PIN bypass
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.088 0.000 17.112 0.600 ;
    END
  END bypass

  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 19.008 0.000 19.032 0.600 ;
    END
  END ref_clk

  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 20.928 0.000 20.952 0.600 ;
    END
  END clk_out

  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.848 0.000 22.872 0.600 ;
    END
  END lock

  PIN cfg[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.768 0.000 24.792 0.600 ;
    END
  END cfg[8]

  PIN cfg[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.688 0.000 26.712 0.600 ;
    END
  END cfg[9]

  PIN cfg[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.608 0.000 28.632 0.600 ;
    END
  END cfg[10]

  PIN cfg[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.528 0.000 30.552 0.600 ;
    END
  END cfg[11]

  PIN cfg[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.448 0.000 32.472 0.600 ;
    END
  END cfg[12]

  PIN cfg[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.368 0.000 34.392 0.600 ;
    END
  END cfg[13]

  PIN cfg[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 36.288 0.000 36.312 0.600 ;
    END
  END cfg[14]

  PIN cfg[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.208 0.000 38.232 0.600 ;
    END
  END cfg[15]

  # Supply stripes on M7, 0.8 um wide, alternating every 2.5 um
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 4.600 2.000 5.400 28.000 ;
        RECT 9.600 2.000 10.400 28.000 ;
        RECT 14.600 2.000 15.400 28.000 ;
        RECT 19.600 2.000 20.400 28.000 ;
        RECT 24.600 2.000 25.400 28.000 ;
        RECT 29.600 2.000 30.400 28.000 ;
        RECT 34.600 2.000 35.400 28.000 ;
    END
  END VDDA

  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 2.100 2.000 2.900 28.000 ;
        RECT 7.100 2.000 7.900 28.000 ;
        RECT 12.100 2.000 12.900 28.000 ;
        RECT 17.100 2.000 17.900 28.000 ;
        RECT 22.100 2.000 22.900 28.000 ;
        RECT 27.100 2.000 27.900 28.000 ;
        RECT 32.100 2.000 32.900 28.000 ;
        RECT 37.100 2.000 37.900 28.000 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.800 40.000 30.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 2.000 30.000 ;
      RECT 3.000 0.000 4.500 30.000 ;
      RECT 5.500 0.000 7.000 30.000 ;
      RECT 8.000 0.000 9.500 30.000 ;
      RECT 10.500 0.000 12.000 30.000 ;
      RECT 13.000 0.000 14.500 30.000 ;
      RECT 15.500 0.000 17.000 30.000 ;
      RECT 18.000 0.000 19.500 30.000 ;
      RECT 20.500 0.000 22.000 30.000 ;
      RECT 23.000 0.000 24.500 30.000 ;
      RECT 25.500 0.000 27.000 30.000 ;
      RECT 28.000 0.000 29.500 30.000 ;
      RECT 30.500 0.000 32.000 30.000 ;
      RECT 33.000 0.000 34.500 30.000 ;
      RECT 35.500 0.000 37.000 30.000 ;
      RECT 38.000 0.000 40.000 30.000 ;
      RECT 2.000 0.000 3.000 1.900 ;
      RECT 2.000 28.100 3.000 30.000 ;
      RECT 4.500 0.000 5.500 1.900 ;
      RECT 4.500 28.100 5.500 30.000 ;
      RECT 7.000 0.000 8.000 1.900 ;
      RECT 7.000 28.100 8.000 30.000 ;
      RECT 9.500 0.000 10.500 1.900 ;
      RECT 9.500 28.100 10.500 30.000 ;
      RECT 12.000 0.000 13.000 1.900 ;
      RECT 12.000 28.100 13.000 30.000 ;
      RECT 14.500 0.000 15.500 1.900 ;
      RECT 14.500 28.100 15.500 30.000 ;
      RECT 17.000 0.000 18.000 1.900 ;
      RECT 17.000 28.100 18.000 30.000 ;
      RECT 19.500 0.000 20.500 1.900 ;
      RECT 19.500 28.100 20.500 30.000 ;
      RECT 22.000 0.000 23.000 1.900 ;
      RECT 22.000 28.100 23.000 30.000 ;
      RECT 24.500 0.000 25.500 1.900 ;
      RECT 24.500 28.100 25.500 30.000 ;
      RECT 27.000 0.000 28.000 1.900 ;
      RECT 27.000 28.100 28.000 30.000 ;
      RECT 29.500 0.000 30.500 1.900 ;
      RECT 29.500 28.100 30.500 30.000 ;
      RECT 32.000 0.000 33.000 1.900 ;
      RECT 32.000 28.100 33.000 30.000 ;
      RECT 34.500 0.000 35.500 1.900 ;
      RECT 34.500 28.100 35.500 30.000 ;
      RECT 37.000 0.000 38.000 1.900 ;
      RECT 37.000 28.100 38.000 30.000 ;
  END
END es_pll

END LIBRARY