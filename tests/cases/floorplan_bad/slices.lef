VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO wcse_slice_w
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 195.000 BY 190.000 ;
END wcse_slice_w

MACRO wcse_slice_s
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 195.000 BY 190.000 ;
END wcse_slice_s

END LIBRARY
