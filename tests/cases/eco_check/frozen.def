VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 192000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 400 BY 1 STEP 480 0 ;
COMPONENTS 34 ;
    - u_buf_a sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - u_buf_b sg13g2_buf_1 + PLACED ( 3840 0 ) N ;
    - u_buf_c sg13g2_buf_1 + PLACED ( 7680 0 ) N ;
    - u_inv_a sg13g2_inv_1 + PLACED ( 11520 0 ) N ;
    - u_inv_b sg13g2_inv_1 + PLACED ( 14880 0 ) N ;
    - u_inv_c sg13g2_inv_1 + PLACED ( 18240 0 ) N ;
    - u_hold_a sg13g2_dlygate4sd1_1 + PLACED ( 21600 0 ) N ;
    - u_hold_b sg13g2_dlygate4sd2_1 + PLACED ( 27360 0 ) N ;
    - u_hold_c sg13g2_dlygate4sd3_1 + PLACED ( 33120 0 ) N ;
    - u_nand_a sg13g2_nand2_1 + PLACED ( 39360 0 ) N ;
    - u_nand_b sg13g2_nand2_1 + PLACED ( 43200 0 ) N ;
    - u_nor_a sg13g2_nor2_1 + PLACED ( 47040 0 ) N ;
    - u_nor_b sg13g2_nor2_1 + PLACED ( 50880 0 ) N ;
    - u_xor_a sg13g2_xor2_1 + PLACED ( 54720 0 ) N ;
    - u_mux_a sg13g2_mux2_1 + PLACED ( 60480 0 ) N ;
    - u_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - u_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 18720 3780 ) FS ;
    - u_flop_2 sg13g2_sdfrbpq_1 + PLACED ( 37440 3780 ) FS ;
    - u_flop_3 sg13g2_sdfrbpq_1 + PLACED ( 56160 3780 ) FS ;
    - u_flop_4 sg13g2_sdfrbpq_1 + PLACED ( 74880 3780 ) FS ;
    - u_flop_5 sg13g2_sdfrbpq_1 + PLACED ( 93600 3780 ) FS ;
    - u_flop_6 sg13g2_sdfrbpq_1 + PLACED ( 112320 3780 ) FS ;
    - u_flop_7 sg13g2_sdfrbpq_1 + PLACED ( 131040 3780 ) FS ;
    - u_a22_a sg13g2_a22oi_1 + PLACED ( 149760 3780 ) FS ;
    - u_a22_b sg13g2_a22oi_1 + PLACED ( 154560 3780 ) FS ;
    - u_o21_a sg13g2_o21ai_1 + PLACED ( 159360 3780 ) FS ;
    - u_o21_b sg13g2_o21ai_1 + PLACED ( 163680 3780 ) FS ;
    - u_and_a sg13g2_and2_1 + PLACED ( 168000 3780 ) FS ;
    - u_or_a sg13g2_or2_1 + PLACED ( 172320 3780 ) FS ;
    - u_tie_a sg13g2_tiehi + PLACED ( 176640 3780 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 65280 0 ) N ;
    - FILLER_1_0 sg13g2_fill_4 + PLACED ( 16800 3780 ) FS ;
    - FILLER_1_1 sg13g2_fill_1 + PLACED ( 178560 3780 ) FS ;
    - ANTENNA_u_flop_0 sg13g2_antennanp + PLACED ( 160320 0 ) N ;
END COMPONENTS
END DESIGN
