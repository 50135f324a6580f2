VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO process_monitor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 20.000 ;
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.000 0.500 9.500 0.524 ;
    END
  END enable
  PIN clock
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.000 1.004 9.500 1.028 ;
    END
  END clock
  PIN count[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.500 0.500 11.000 0.524 ;
    END
  END count[0]
  PIN count[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.500 1.004 11.000 1.028 ;
    END
  END count[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 2.000 2.000 18.000 2.480 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 2.000 3.008 18.000 3.488 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.500 4.000 19.500 19.500 ;
    LAYER M2 ;
      RECT 0.500 4.000 19.500 19.500 ;
    LAYER M3 ;
      RECT 0.500 4.000 19.500 19.500 ;
  END
END process_monitor

END LIBRARY
