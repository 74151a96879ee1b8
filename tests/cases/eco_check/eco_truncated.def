VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 192000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 400 BY 1 STEP 480 0 ;
COMPONENTS 34 ;
    - u_buf_a sg13g2_buf_2 + PLACED ( 0 0 ) N ;
    - u_buf_b sg13g2_buf_2 + PLACED ( 4320 0 ) N ;
    - u_buf_c sg13g2_buf_2 + PLACED ( 7680 0 ) N ;
    - u_inv_a sg13g2_inv_2 + PLACED ( 11520 0 ) N ;
    - u_inv_b sg13g2_inv_2 + PLACED ( 14880 0 ) N ;
    - u_inv_c sg13g2_inv_2 + PLACED ( 18240 0 ) N ;
    - u_hold_a sg13g2_buf_2 + PLACED ( 21600 0 ) N ;
    - u_hold_b sg13g2_buf_2 + PLACED ( 27360 0 ) N ;
    - u_hold_c sg13g2_buf_4 + PLACED ( 33120 0 ) N ;
    - u_nand_a sg13g2_nand2_1 + PLACED ( 39360 0 ) N ;
