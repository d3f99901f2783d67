# the outline of tex_l1_bank alone, for the test floorplans of the top
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tex_l1_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 135 BY 92 ;
END tex_l1_bank

END LIBRARY
