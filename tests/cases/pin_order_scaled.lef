# Every position scaled to the compact die of 182.952 x 130.680
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kearsarge_rx
  FOREIGN kearsarge_rx 0 0 ;
  CLASS BLOCK ;
  SIZE 182.952 BY 130.68 ;
  PIN lane_data3[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.042 0.088 11.064 ;
    END
  END lane_data3[0]
  PIN lane_clk3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.342 0.088 16.364 ;
    END
  END lane_clk3
  PIN lane_rst_n3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.084 0.088 22.106 ;
    END
  END lane_rst_n3
  PIN lane_clk0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 114.349 0.088 114.371 ;
    END
  END lane_clk0
  PIN hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.151 130.592 82.173 130.68 ;
    END
  END hsel
  PIN hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.228 130.592 98.25 130.68 ;
    END
  END hrdata[0]
  PIN dec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  182.864 63.557 182.952 63.579 ;
    END
  END dec_data[0]
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  182.864 67.09 182.952 67.112 ;
    END
  END dec_valid
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.879 0 22.901 0.088 ;
    END
  END core_rst_n
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.47 0 91.493 0.088 ;
    END
  END core_clk
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.269 0 95.291 0.088 ;
    END
  END hclk
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  3.529 0.985 5.001 129.695 ;
        RECT  93.86 0.985 95.332 129.695 ;
      LAYER M8 ;
        RECT  0.994 3.938 181.958 5.41 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  6.473 0.985 7.946 129.695 ;
        RECT  96.805 0.985 98.277 129.695 ;
      LAYER M8 ;
        RECT  0.994 6.883 181.958 8.355 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 182.952 130.68 ;
  END
END kearsarge_rx

END LIBRARY
