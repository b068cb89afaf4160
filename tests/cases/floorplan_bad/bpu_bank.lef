# Small bank abstract for the floorplan check cases
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO bpu_bank
  CLASS BLOCK ;
  FOREIGN bpu_bank 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 40.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.008 0.000 10.032 0.480 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.040 0.000 20.064 0.480 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.024 0.000 30.048 0.480 ;
    END
  END scan_out[0]
  OBS
    LAYER M1 ;
      RECT 0.000 0.600 40.000 40.000 ;
  END
END bpu_bank
END LIBRARY
