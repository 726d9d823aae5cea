VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO process_monitor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN process_monitor 0 0 ;
  SIZE 610 BY 610 ;
  SYMMETRY X Y ;
  PIN PAD_A
    DIRECTION INOUT ;
    USE ANALOG ;
    PORT
      LAYER TopMetal1 ;
        RECT 445 600 455 610 ;
    END
  END PAD_A
  PIN PAD_B
    DIRECTION INOUT ;
    USE ANALOG ;
    PORT
      LAYER TopMetal1 ;
        RECT 545 600 555 610 ;
    END
  END PAD_B
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 35 10 45 580 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 185 10 195 580 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 335 10 345 580 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 485 10 495 580 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 110 10 120 580 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 260 10 270 580 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 410 10 420 580 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 560 10 570 580 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 610 610 ;
    LAYER Metal2 ;
      RECT 0 0 610 610 ;
    LAYER Metal3 ;
      RECT 0 0 610 610 ;
    LAYER Metal4 ;
      RECT 0 0 610 610 ;
    LAYER Metal5 ;
      RECT 0 0 610 610 ;
  END
END process_monitor

END LIBRARY
