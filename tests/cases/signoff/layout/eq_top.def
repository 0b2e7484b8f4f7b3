VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 28 ;
    - hold0 sg13g2_dlygate4sd3_1 + PLACED ( 10000 3780 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 15000 3780 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 20000 3780 ) N ;
    - hold3 sg13g2_dlygate4sd3_1 + PLACED ( 25000 3780 ) N ;
    - logic0 sg13g2_nand2_1 + PLACED ( 10000 7560 ) N ;
    - logic1 sg13g2_nand2_1 + PLACED ( 12000 7560 ) N ;
    - logic2 sg13g2_nand2_1 + PLACED ( 14000 7560 ) N ;
    - logic3 sg13g2_nand2_1 + PLACED ( 16000 7560 ) N ;
    - logic4 sg13g2_nand2_1 + PLACED ( 18000 7560 ) N ;
    - logic5 sg13g2_nand2_1 + PLACED ( 20000 7560 ) N ;
    - logic6 sg13g2_nand2_1 + PLACED ( 22000 7560 ) N ;
    - logic7 sg13g2_nand2_1 + PLACED ( 24000 7560 ) N ;
    - logic8 sg13g2_nand2_1 + PLACED ( 26000 7560 ) N ;
    - logic9 sg13g2_nand2_1 + PLACED ( 28000 7560 ) N ;
    - logic10 sg13g2_nand2_1 + PLACED ( 30000 7560 ) N ;
    - logic11 sg13g2_nand2_1 + PLACED ( 32000 7560 ) N ;
    - logic12 sg13g2_nand2_1 + PLACED ( 34000 7560 ) N ;
    - logic13 sg13g2_nand2_1 + PLACED ( 36000 7560 ) N ;
    - logic14 sg13g2_nand2_1 + PLACED ( 38000 7560 ) N ;
    - logic15 sg13g2_nand2_1 + PLACED ( 40000 7560 ) N ;
    - fill0 sg13g2_fill_2 + PLACED ( 10000 11340 ) N ;
    - fill1 sg13g2_fill_2 + PLACED ( 11000 11340 ) N ;
    - fill2 sg13g2_fill_2 + PLACED ( 12000 11340 ) N ;
    - fill3 sg13g2_fill_2 + PLACED ( 13000 11340 ) N ;
    - fill4 sg13g2_fill_2 + PLACED ( 14000 11340 ) N ;
    - fill5 sg13g2_fill_2 + PLACED ( 15000 11340 ) N ;
    - fill6 sg13g2_fill_2 + PLACED ( 16000 11340 ) N ;
    - fill7 sg13g2_fill_2 + PLACED ( 17000 11340 ) N ;
END COMPONENTS
NETS 1 ;
    - keepout_crossing ( logic0 Y ) ( logic1 A ) + USE SIGNAL
      + ROUTED Metal3 ( 12000 7560 ) ( 12000 60000 ) via3_4
      NEW Metal4 ( 12000 60000 ) ( 40000 * ) ;
END NETS
END DESIGN
