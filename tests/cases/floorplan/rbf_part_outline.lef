VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rbf_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60 BY 100 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30 0 30.024 0.096 ;
    END
  END clk
END rbf_part

END LIBRARY
