# ============================================================================
# cells.lef  One core site and one five-input cell
# ============================================================================

VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE TestSite
  CLASS CORE ;
  SYMMETRY Y ;
  SIZE 0.40 BY 3.60 ;
END TestSite

MACRO test_and5
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 2.40 BY 3.60 ;
  SYMMETRY X Y ;
  SITE TestSite ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 0.20 1.00 0.40 1.40 ;
    END
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 0.60 1.00 0.80 1.40 ;
    END
  END B
  PIN C
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 1.00 1.00 1.20 1.40 ;
    END
  END C
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 1.40 1.00 1.60 1.40 ;
    END
  END D
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 1.80 1.00 2.00 2.00 ;
    END
  END X
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0.00 3.44 2.40 3.76 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
        RECT 0.00 -0.16 2.40 0.16 ;
    END
  END VSS
END test_and5

END LIBRARY
