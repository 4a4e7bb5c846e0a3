VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ppu_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 200 BY 60 ;
END ppu_lane

END LIBRARY
