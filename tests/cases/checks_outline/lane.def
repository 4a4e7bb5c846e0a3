VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 CoreSite 5760 7560 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5760 11340 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 5760 15120 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 5760 18900 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 5760 22680 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 5760 26460 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 5760 30240 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 5760 34020 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 5760 37800 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 5760 41580 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
- capture_q sg13g2_dfrbpq_1 + PLACED ( 5760 7560 ) N ;
- sample_q sg13g2_dfrbpq_1 + PLACED ( 20160 7560 ) N ;
END COMPONENTS
END DESIGN
