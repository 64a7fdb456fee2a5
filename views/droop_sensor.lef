# ============================================================================
# droop_sensor.lef: sensor abstract, written by hand from its datasheet
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO droop_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN droop_sensor 0 0 ;
  SIZE 40.000 BY 30.000 ;
  SYMMETRY X Y ;

  # ------------------------------------------------------------------ signals, west edge
  PIN thr_droop[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.072 0.240 3.096 ;
    END
  END thr_droop[0]
  PIN thr_droop[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.840 0.240 3.864 ;
    END
  END thr_droop[1]
  PIN thr_droop[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.608 0.240 4.632 ;
    END
  END thr_droop[2]
  PIN thr_droop[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.376 0.240 5.400 ;
    END
  END thr_droop[3]
  PIN thr_droop[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.144 0.240 6.168 ;
    END
  END thr_droop[4]
  PIN thr_droop[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.912 0.240 6.936 ;
    END
  END thr_droop[5]
  PIN thr_droop[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.680 0.240 7.704 ;
    END
  END thr_droop[6]
  PIN thr_droop[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.448 0.240 8.472 ;
    END
  END thr_droop[7]
  PIN thr_temp[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.216 0.240 9.240 ;
    END
  END thr_temp[0]
  PIN thr_temp[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.984 0.240 10.008 ;
    END
  END thr_temp[1]
  PIN thr_temp[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.752 0.240 10.776 ;
    END
  END thr_temp[2]
  PIN thr_temp[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.520 0.240 11.544 ;
    END
  END thr_temp[3]
  PIN thr_temp[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.288 0.240 12.312 ;
    END
  END thr_temp[4]
  PIN thr_temp[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.056 0.240 13.080 ;
    END
  END thr_temp[5]
  PIN thr_temp[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.824 0.240 13.848 ;
    END
  END thr_temp[6]
  PIN thr_temp[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.592 0.240 14.616 ;
    END
  END thr_temp[7]
  PIN thr_temp[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.360 0.240 15.384 ;
    END
  END thr_temp[8]
  PIN thr_temp[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 16.128 0.240 16.152 ;
    END
  END thr_temp[9]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 17.664 0.240 17.688 ;
    END
  END clk
  PIN temp_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.200 0.240 19.224 ;
    END
  END temp_code[0]
  PIN temp_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.968 0.240 19.992 ;
    END
  END temp_code[1]
  PIN temp_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.736 0.240 20.760 ;
    END
  END temp_code[2]
  PIN temp_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 21.504 0.240 21.528 ;
    END
  END temp_code[3]
  PIN temp_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 22.272 0.240 22.296 ;
    END
  END temp_code[4]
  PIN temp_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 23.040 0.240 23.064 ;
    END
  END temp_code[5]
  PIN temp_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 23.808 0.240 23.832 ;
    END
  END temp_code[6]
  PIN temp_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 24.576 0.240 24.600 ;
    END
  END temp_code[7]
  PIN temp_code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 25.344 0.240 25.368 ;
    END
  END temp_code[8]
  PIN temp_code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 26.112 0.240 26.136 ;
    END
  END temp_code[9]
  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 26.880 0.240 26.904 ;
    END
  END alarm

  # ------------------------------------------------------------------ supply straps
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 5.508 1.000 6.492 29.000 ;
        RECT 13.508 1.000 14.492 29.000 ;
        RECT 21.508 1.000 22.492 29.000 ;
        RECT 29.508 1.000 30.492 29.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 9.508 1.000 10.492 29.000 ;
        RECT 17.508 1.000 18.492 29.000 ;
        RECT 25.508 1.000 26.492 29.000 ;
        RECT 33.508 1.000 34.492 29.000 ;
    END
  END VSS

  # ------------------------------------------------------------------ keep-out
  # M6 and M7 are open only in windows over the supply straps, closed at both ends,
  # so that the grid's via stacks reach M5 and no signal can enter from the edges.
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 1.000 ;
      RECT 0.000 29.000 40.000 30.000 ;
      RECT 0.000 1.000 5.000 29.000 ;
      RECT 7.000 1.000 9.000 29.000 ;
      RECT 11.000 1.000 13.000 29.000 ;
      RECT 15.000 1.000 17.000 29.000 ;
      RECT 19.000 1.000 21.000 29.000 ;
      RECT 23.000 1.000 25.000 29.000 ;
      RECT 27.000 1.000 29.000 29.000 ;
      RECT 31.000 1.000 33.000 29.000 ;
      RECT 35.000 1.000 40.000 29.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 40.000 1.000 ;
      RECT 0.000 29.000 40.000 30.000 ;
      RECT 0.000 1.000 5.000 29.000 ;
      RECT 7.000 1.000 9.000 29.000 ;
      RECT 11.000 1.000 13.000 29.000 ;
      RECT 15.000 1.000 17.000 29.000 ;
      RECT 19.000 1.000 21.000 29.000 ;
      RECT 23.000 1.000 25.000 29.000 ;
      RECT 27.000 1.000 29.000 29.000 ;
      RECT 31.000 1.000 33.000 29.000 ;
      RECT 35.000 1.000 40.000 29.000 ;
  END
END droop_sensor

END LIBRARY
