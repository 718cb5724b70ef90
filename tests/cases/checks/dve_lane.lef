VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dve_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 56.16 BY 92.34 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 27.996 92.1 28.02 92.34 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.036 92.1 27.06 92.34 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.956 92.1 28.98 92.34 ;
    END
  END scan_out[0]
  OBS
    LAYER M1 ;
      RECT 0 0 56.16 92.34 ;
    LAYER M2 ;
      RECT 0 0 56.16 92.34 ;
    LAYER M3 ;
      RECT 0 0 56.16 92.34 ;
    LAYER M4 ;
      RECT 0 0 56.16 92.34 ;
  END
END dve_lane

END LIBRARY
