VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO skew_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 20 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 19.988 19.86 20.012 20 ;
    END
  END core_clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.988 19.86 10.012 20 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.988 19.86 30.012 20 ;
    END
  END data_out
  OBS
    LAYER M1 ;
      RECT 0 0 40 20 ;
  END
END skew_part

END LIBRARY
