# Eleven signal pins of release 1.0 at their released positions
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kearsarge_rx
  FOREIGN kearsarge_rx 0 0 ;
  CLASS BLOCK ;
  SIZE 198.828 BY 142.02 ;
  PIN lane_data3[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12 0.096 12.024 ;
    END
  END lane_data3[0]
  PIN lane_clk3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.76 0.096 17.784 ;
    END
  END lane_clk3
  PIN lane_rst_n3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24 0.096 24.024 ;
    END
  END lane_rst_n3
  PIN lane_clk0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.272 0.096 124.296 ;
    END
  END lane_clk0
  PIN hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.28 141.924 89.304 142.02 ;
    END
  END hsel
  PIN hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.752 141.924 106.776 142.02 ;
    END
  END hrdata[0]
  PIN dec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.732 69.072 198.828 69.096 ;
    END
  END dec_data[0]
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.732 72.912 198.828 72.936 ;
    END
  END dec_valid
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.864 0 24.888 0.096 ;
    END
  END core_rst_n
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.408 0 99.432 0.096 ;
    END
  END core_clk
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.536 0 103.56 0.096 ;
    END
  END hclk
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  3.835 1.071 5.435 140.949 ;
        RECT  102.005 1.071 103.605 140.949 ;
      LAYER M8 ;
        RECT  1.08 4.28 197.748 5.88 ;
        RECT  1.08 69.08 197.748 70.68 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  7.035 1.071 8.635 140.949 ;
        RECT  105.205 1.071 106.805 140.949 ;
      LAYER M8 ;
        RECT  1.08 7.48 197.748 9.08 ;
        RECT  1.08 72.28 197.748 73.88 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 198.828 142.02 ;
  END
END kearsarge_rx

END LIBRARY
