# ============================================================================
# tech.lef  Technology without a Metal5 spacing table
# ============================================================================
# Metal5 carries a single SPACING value, so the rule script cannot derive
# the strap width beside a reserved track and must stop.

VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MANUFACTURINGGRID 0.005 ;

LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.40 ;
  WIDTH 0.16 ;
  SPACING 0.18 ;
END Metal1

LAYER Metal4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.50 ;
  WIDTH 0.20 ;
  SPACING 0.20 ;
END Metal4

LAYER Metal5
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.40 ;
  OFFSET 0.0 ;
  WIDTH 0.20 ;
  SPACING 0.20 ;
END Metal5

LAYER TopMetal1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 3.20 ;
  WIDTH 1.60 ;
  SPACING 1.60 ;
END TopMetal1

LAYER TopMetal2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 4.00 ;
  WIDTH 2.00 ;
  SPACING 2.00 ;
END TopMetal2

END LIBRARY
