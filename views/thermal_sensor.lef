VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_sensor
  CLASS BLOCK ;
  FOREIGN thermal_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 24.000 BY 24.000 ;
  SYMMETRY X Y ;
  PIN ctrl[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 1.728 23.808 1.760 24.000 ;
    END
  END ctrl[0]
  PIN ctrl[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 3.008 23.808 3.040 24.000 ;
    END
  END ctrl[1]
  PIN ctrl[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 4.288 23.808 4.320 24.000 ;
    END
  END ctrl[2]
  PIN ctrl[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 5.568 23.808 5.600 24.000 ;
    END
  END ctrl[3]
  PIN ctrl[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 6.848 23.808 6.880 24.000 ;
    END
  END ctrl[4]
  PIN ctrl[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 8.128 23.808 8.160 24.000 ;
    END
  END ctrl[5]
  PIN ctrl[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 9.408 23.808 9.440 24.000 ;
    END
  END ctrl[6]
  PIN ctrl[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 10.688 23.808 10.720 24.000 ;
    END
  END ctrl[7]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 11.968 23.808 12.000 24.000 ;
    END
  END clk
  PIN ctrl[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 13.248 23.808 13.280 24.000 ;
    END
  END ctrl[8]
  PIN ctrl[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 14.528 23.808 14.560 24.000 ;
    END
  END ctrl[9]
  PIN ctrl[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 15.808 23.808 15.840 24.000 ;
    END
  END ctrl[10]
  PIN ctrl[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 17.088 23.808 17.120 24.000 ;
    END
  END ctrl[11]
  PIN ctrl[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 18.368 23.808 18.400 24.000 ;
    END
  END ctrl[12]
  PIN ctrl[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 19.648 23.808 19.680 24.000 ;
    END
  END ctrl[13]
  PIN ctrl[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 20.928 23.808 20.960 24.000 ;
    END
  END ctrl[14]
  PIN ctrl[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 22.208 23.808 22.240 24.000 ;
    END
  END ctrl[15]
  PIN reading[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 2.368 0.192 2.400 ;
    END
  END reading[0]
  PIN reading[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 3.648 0.192 3.680 ;
    END
  END reading[1]
  PIN reading[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 4.928 0.192 4.960 ;
    END
  END reading[2]
  PIN reading[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 6.208 0.192 6.240 ;
    END
  END reading[3]
  PIN reading[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 7.488 0.192 7.520 ;
    END
  END reading[4]
  PIN reading[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 8.768 0.192 8.800 ;
    END
  END reading[5]
  PIN reading[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 10.048 0.192 10.080 ;
    END
  END reading[6]
  PIN reading[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 11.328 0.192 11.360 ;
    END
  END reading[7]
  PIN reading[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 12.608 0.192 12.640 ;
    END
  END reading[8]
  PIN reading[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 13.888 0.192 13.920 ;
    END
  END reading[9]
  PIN reading[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 15.168 0.192 15.200 ;
    END
  END reading[10]
  PIN reading[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 16.448 0.192 16.480 ;
    END
  END reading[11]
  PIN reading[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 17.728 0.192 17.760 ;
    END
  END reading[12]
  PIN reading[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 19.008 0.192 19.040 ;
    END
  END reading[13]
  PIN reading[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 20.288 0.192 20.320 ;
    END
  END reading[14]
  PIN reading[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 21.568 0.192 21.600 ;
    END
  END reading[15]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 4.224 0.500 4.768 23.000 ;
        RECT 10.240 0.500 10.784 23.000 ;
        RECT 16.256 0.500 16.800 23.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 7.232 0.500 7.776 23.000 ;
        RECT 13.248 0.500 13.792 23.000 ;
        RECT 19.200 0.500 19.744 23.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 24.000 24.000 ;
  END
END thermal_sensor

END LIBRARY
