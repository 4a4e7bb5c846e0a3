VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN borage_ppu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 400000 ) ;
COMPONENTS 4 ;
- u_lane0 ppu_lane + FIXED ( 40000 320000 ) N ;
- u_lane1 ppu_lane + FIXED ( 40000 240000 ) N ;
- u_lane2 ppu_lane + FIXED ( 40000 100000 ) N ;
- u_lane3 ppu_lane + FIXED ( 40000 20000 ) FS ;
END COMPONENTS
END DESIGN
