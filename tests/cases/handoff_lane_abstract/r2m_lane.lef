VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO r2m_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 92.016 BY 71.28 ;
END r2m_lane

END LIBRARY
