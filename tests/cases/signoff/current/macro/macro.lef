VERSION 5.8 ;
MACRO CASE_MACRO
  CLASS BLOCK ;
  SIZE 20 BY 40 ;
  PIN VDD!
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal4 ;
        RECT 2 0 2.5 30 ;
    END
  END VDD!
END CASE_MACRO
END LIBRARY
