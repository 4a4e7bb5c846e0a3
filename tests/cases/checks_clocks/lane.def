VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 37 ;
- tie sg13g2_tiehi + PLACED ( 2000 3780 ) N ;
- c1 sg13g2_dlygate4sd3_1 + PLACED ( 10000 11340 ) N ;
- c2 sg13g2_dlygate4sd3_1 + PLACED ( 20000 11340 ) N ;
- c3 sg13g2_dlygate4sd3_1 + PLACED ( 30000 11340 ) N ;
- c4 sg13g2_dlygate4sd3_1 + PLACED ( 40000 11340 ) N ;
- c5 sg13g2_dlygate4sd3_1 + PLACED ( 50000 11340 ) N ;
- c6 sg13g2_dlygate4sd3_1 + PLACED ( 60000 11340 ) N ;
- c7 sg13g2_dlygate4sd3_1 + PLACED ( 70000 11340 ) N ;
- c8 sg13g2_dlygate4sd3_1 + PLACED ( 80000 11340 ) N ;
- cb sg13g2_buf_4 + PLACED ( 90000 11340 ) N ;
- f0 sg13g2_dfrbpq_1 + PLACED ( 100000 11340 ) N ;
- f1 sg13g2_dfrbpq_1 + PLACED ( 120000 11340 ) N ;
- f2 sg13g2_dfrbpq_1 + PLACED ( 140000 11340 ) N ;
- f3 sg13g2_dfrbpq_1 + PLACED ( 160000 11340 ) N ;
- l1 sg13g2_dlygate4sd3_1 + PLACED ( 90000 18900 ) N ;
- l2 sg13g2_dlygate4sd3_1 + PLACED ( 100000 18900 ) N ;
- l3 sg13g2_dlygate4sd3_1 + PLACED ( 110000 18900 ) N ;
- l4 sg13g2_dlygate4sd3_1 + PLACED ( 115000 18900 ) N ;
- late sg13g2_dfrbpq_1 + PLACED ( 120000 18900 ) N ;
- ab sg13g2_buf_4 + PLACED ( 10000 49140 ) N ;
- a0 sg13g2_dfrbpq_1 + PLACED ( 20000 56700 ) N ;
- a1 sg13g2_dfrbpq_1 + PLACED ( 32960 56700 ) N ;
- a2 sg13g2_dfrbpq_1 + PLACED ( 45920 56700 ) N ;
- a3 sg13g2_dfrbpq_1 + PLACED ( 58880 56700 ) N ;
- a4 sg13g2_dfrbpq_1 + PLACED ( 71840 56700 ) N ;
- a5 sg13g2_dfrbpq_1 + PLACED ( 84800 56700 ) N ;
- a6 sg13g2_dfrbpq_1 + PLACED ( 97760 56700 ) N ;
- a7 sg13g2_dfrbpq_1 + PLACED ( 110720 56700 ) N ;
- a8 sg13g2_dfrbpq_1 + PLACED ( 123680 56700 ) N ;
- a9 sg13g2_dfrbpq_1 + PLACED ( 136640 56700 ) N ;
- a10 sg13g2_dfrbpq_1 + PLACED ( 149600 56700 ) N ;
- a11 sg13g2_dfrbpq_1 + PLACED ( 162560 56700 ) N ;
- a12 sg13g2_dfrbpq_1 + PLACED ( 175520 56700 ) N ;
- a13 sg13g2_dfrbpq_1 + PLACED ( 188480 56700 ) N ;
- m1 sg13g2_dlygate4sd3_1 + PLACED ( 10000 64260 ) N ;
- m2 sg13g2_dlygate4sd3_1 + PLACED ( 20000 64260 ) N ;
- mark sg13g2_dfrbpq_1 + PLACED ( 30000 64260 ) N ;
END COMPONENTS
PINS 18 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 11340 ) N ;
- din + NET din + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 18900 ) N ;
- adc_clk + NET adc_clk + DIRECTION INPUT + USE CLOCK + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 49140 ) N ;
- adc_ts_mark + NET adc_ts_mark + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 64260 ) N ;
- adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 52000 ) N ;
- adc_data[1] + NET adc_data[1] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 52500 ) N ;
- adc_data[2] + NET adc_data[2] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 53000 ) N ;
- adc_data[3] + NET adc_data[3] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 53500 ) N ;
- adc_data[4] + NET adc_data[4] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 54000 ) N ;
- adc_data[5] + NET adc_data[5] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 54500 ) N ;
- adc_data[6] + NET adc_data[6] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 55000 ) N ;
- adc_data[7] + NET adc_data[7] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 55500 ) N ;
- adc_data[8] + NET adc_data[8] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 56000 ) N ;
- adc_data[9] + NET adc_data[9] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 56500 ) N ;
- adc_data[10] + NET adc_data[10] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 57000 ) N ;
- adc_data[11] + NET adc_data[11] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 57500 ) N ;
- adc_data[12] + NET adc_data[12] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 58000 ) N ;
- adc_data[13] + NET adc_data[13] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 58500 ) N ;
END PINS
NETS 35 ;
- clk_core ( PIN clk_core ) ( c1 A ) ;
- k1 ( c1 X ) ( c2 A ) ;
- k2 ( c2 X ) ( c3 A ) ;
- k3 ( c3 X ) ( c4 A ) ;
- k4 ( c4 X ) ( c5 A ) ;
- k5 ( c5 X ) ( c6 A ) ;
- k6 ( c6 X ) ( c7 A ) ;
- k7 ( c7 X ) ( c8 A ) ;
- k8 ( c8 X ) ( cb A ) ( l1 A ) ;
- leaf ( cb X ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ;
- j1 ( l1 X ) ( l2 A ) ;
- j2 ( l2 X ) ( l3 A ) ;
- j3 ( l3 X ) ( l4 A ) ;
- j4 ( l4 X ) ( late CLK ) ;
- din ( PIN din ) ( f0 D ) ( f1 D ) ( f2 D ) ( f3 D ) ( late D ) ;
- one ( tie L_HI ) ( f0 RESET_B ) ( f1 RESET_B ) ( f2 RESET_B ) ( f3 RESET_B ) ( late RESET_B ) ( mark RESET_B ) ( a0 RESET_B ) ( a1 RESET_B ) ( a2 RESET_B ) ( a3 RESET_B ) ( a4 RESET_B ) ( a5 RESET_B ) ( a6 RESET_B ) ( a7 RESET_B ) ( a8 RESET_B ) ( a9 RESET_B ) ( a10 RESET_B ) ( a11 RESET_B ) ( a12 RESET_B ) ( a13 RESET_B ) ;
- adc_clk ( PIN adc_clk ) ( ab A ) ;
- adc_leaf ( ab X ) ( m1 A ) ( a0 CLK ) ( a1 CLK ) ( a2 CLK ) ( a3 CLK ) ( a4 CLK ) ( a5 CLK ) ( a6 CLK ) ( a7 CLK ) ( a8 CLK ) ( a9 CLK ) ( a10 CLK ) ( a11 CLK ) ( a12 CLK ) ( a13 CLK ) ;
- n1 ( m1 X ) ( m2 A ) ;
- n2 ( m2 X ) ( mark CLK ) ;
- adc_ts_mark ( PIN adc_ts_mark ) ( mark D ) ;
- adc_data[0] ( PIN adc_data[0] ) ( a0 D ) ;
- adc_data[1] ( PIN adc_data[1] ) ( a1 D ) ;
- adc_data[2] ( PIN adc_data[2] ) ( a2 D ) ;
- adc_data[3] ( PIN adc_data[3] ) ( a3 D ) ;
- adc_data[4] ( PIN adc_data[4] ) ( a4 D ) ;
- adc_data[5] ( PIN adc_data[5] ) ( a5 D ) ;
- adc_data[6] ( PIN adc_data[6] ) ( a6 D ) ;
- adc_data[7] ( PIN adc_data[7] ) ( a7 D ) ;
- adc_data[8] ( PIN adc_data[8] ) ( a8 D ) ;
- adc_data[9] ( PIN adc_data[9] ) ( a9 D ) ;
- adc_data[10] ( PIN adc_data[10] ) ( a10 D ) ;
- adc_data[11] ( PIN adc_data[11] ) ( a11 D ) ;
- adc_data[12] ( PIN adc_data[12] ) ( a12 D ) ;
- adc_data[13] ( PIN adc_data[13] ) ( a13 D ) ;
END NETS
END DESIGN
