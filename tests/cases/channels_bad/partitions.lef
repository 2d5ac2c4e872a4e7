VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mcf_cache
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 30 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 9.988 29.86 10.012 30 ;
    END
  END core_clk
  OBS
    LAYER M1 ;
      RECT 0 0 20 30 ;
  END
END mcf_cache

MACRO mcf_filter
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 8 BY 30 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 3.988 29.86 4.012 30 ;
    END
  END core_clk
  OBS
    LAYER M1 ;
      RECT 0 0 8 30 ;
  END
END mcf_filter

END LIBRARY
