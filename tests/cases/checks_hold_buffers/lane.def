VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 9 ;
- capture_q sg13g2_dfrbpq_1 + PLACED ( 10000 3780 ) N ;
- sample_q sg13g2_dfrbpq_1 + PLACED ( 30000 3780 ) N ;
- result_q sg13g2_dfrbpq_1 + PLACED ( 50000 3780 ) N ;
- hold1 sg13g2_dlygate4sd3_1 + PLACED ( 10000 7560 ) N ;
- hold2 sg13g2_dlygate4sd3_1 + PLACED ( 20000 7560 ) N ;
- hold3 sg13g2_dlygate4sd3_1 + PLACED ( 30000 7560 ) N ;
- rebuffer1 sg13g2_buf_1 + PLACED ( 40000 7560 ) N ;
- filler1 sg13g2_fill_8 + PLACED ( 50000 7560 ) N ;
- pad_delay sg13g2_dlygate4sd3_1 + PLACED ( 60000 7560 ) N ;
END COMPONENTS
END DESIGN
