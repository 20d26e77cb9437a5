# Bad case of the views check: tx_tvalid stands on the west edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lre
  FOREIGN lre 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  SYMMETRY X ;
  PIN clk_cfg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  10.000 9.930 10.032 10.000 ;
    END
  END clk_cfg
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  18.000 9.930 18.032 10.000 ;
    END
  END clk_core
  PIN clk_net
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  19.916 5.000 20.000 5.032 ;
    END
  END clk_net
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.000 0.000 2.024 0.070 ;
    END
  END rst_core_n
  PIN rx_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 3.000 20.000 3.024 ;
    END
  END rx_tvalid
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  15.000 0.000 15.032 0.070 ;
    END
  END scan_clk
  PIN sn_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 4.000 0.084 4.024 ;
    END
  END sn_data[0]
  PIN sn_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0.000 3.000 0.084 3.032 ;
    END
  END sn_data[1]
  PIN sn_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0.000 6.000 0.084 6.032 ;
    END
  END sn_ready
  PIN sn_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 8.000 0.084 8.024 ;
    END
  END sn_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.000 0.000 12.024 0.070 ;
    END
  END test_mode
  PIN tx_tkeep[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  19.916 7.000 20.000 7.032 ;
    END
  END tx_tkeep[0]
  PIN tx_tkeep[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 6.000 20.000 6.024 ;
    END
  END tx_tkeep[1]
  PIN tx_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 2.000 0.084 2.024 ;
    END
  END tx_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.000 0.500 3.600 9.500 ;
      LAYER M8 ;
        RECT  0.500 2.000 19.500 3.600 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  8.000 0.500 9.600 9.500 ;
      LAYER M8 ;
        RECT  0.500 6.000 19.500 7.600 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0.000 0.000 20.000 10.000 ;
    LAYER M2 ;
     RECT  0.000 0.000 20.000 10.000 ;
    LAYER M3 ;
     RECT  0.000 0.000 20.000 10.000 ;
    LAYER M4 ;
     RECT  0.084 0.084 19.916 9.916 ;
     RECT  0.000 0.000 0.084 1.976 ;
     RECT  0.000 2.048 0.084 3.976 ;
     RECT  0.000 4.048 0.084 7.976 ;
     RECT  0.000 8.048 0.084 10.000 ;
     RECT  19.916 0.000 20.000 2.976 ;
     RECT  19.916 3.048 20.000 5.976 ;
     RECT  19.916 6.048 20.000 10.000 ;
     RECT  0.084 9.916 19.916 10.000 ;
     RECT  0.084 0.000 19.916 0.084 ;
    LAYER M5 ;
     RECT  0.070 0.070 19.930 9.930 ;
     RECT  0.000 0.000 0.070 10.000 ;
     RECT  19.930 0.000 20.000 10.000 ;
     RECT  0.070 9.930 19.930 10.000 ;
     RECT  0.070 0.000 1.976 0.070 ;
     RECT  2.048 0.000 11.976 0.070 ;
     RECT  12.048 0.000 19.930 0.070 ;
    LAYER M6 ;
     RECT  0.084 0.084 19.916 9.916 ;
     RECT  0.000 0.000 0.084 2.968 ;
     RECT  0.000 3.064 0.084 5.968 ;
     RECT  0.000 6.064 0.084 10.000 ;
     RECT  19.916 0.000 20.000 4.968 ;
     RECT  19.916 5.064 20.000 6.968 ;
     RECT  19.916 7.064 20.000 10.000 ;
     RECT  0.084 9.916 19.916 10.000 ;
     RECT  0.084 0.000 19.916 0.084 ;
    LAYER M7 ;
     RECT  0.070 0.070 19.930 9.930 ;
     RECT  0.000 0.000 0.070 10.000 ;
     RECT  19.930 0.000 20.000 10.000 ;
     RECT  0.070 9.930 9.968 10.000 ;
     RECT  10.064 9.930 17.968 10.000 ;
     RECT  18.064 9.930 19.930 10.000 ;
     RECT  0.070 0.000 14.968 0.070 ;
     RECT  15.064 0.000 19.930 0.070 ;
  END
END lre
END LIBRARY
