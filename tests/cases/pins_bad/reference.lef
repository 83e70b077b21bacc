VERSION 5.8 ;
MACRO fps
  CLASS BLOCK ;
  SIZE 204.39 BY 137.7 ;
  PIN ren_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.232 137.616 47.256 137.7 ;
    END
  END ren_valid[0]
  PIN ren_stall
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.168 137.616 51.192 137.7 ;
    END
  END ren_stall
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.832 0.084 68.856 ;
    END
  END clk
END fps
END LIBRARY
