VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eq_feedline ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 125000 ) ;
ROW ROW_0 CoreSite 2880 3780 N DO 196 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2880 7560 FS DO 196 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - clock_buffer sg13g2_buf_8 + PLACED ( 10000 3780 ) N ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 20000 3780 ) N ;
    - flop1 sg13g2_sdfrbpq_1 + PLACED ( 40000 3780 ) N ;
    - flop2 sg13g2_sdfrbpq_1 + PLACED ( 60000 3780 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 30000 125000 ) S ;
    - clk_rx + NET clk_rx + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 50000 125000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 70000 125000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 80000 125000 ) S ;
    - dac_data[0] + NET dac_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 50000 0 ) N ;
END PINS
NETS 7 ;
    - clk_core ( PIN clk_core ) ( clock_buffer A ) + USE CLOCK ;
    - clk_core_leaf ( clock_buffer X ) ( flop0 CLK ) ( flop2 CLK ) + USE CLOCK ;
    - clk_rx ( PIN clk_rx ) ( flop1 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SCD ) + USE SIGNAL ;
    - flop0_q ( flop0 Q ) ( flop1 SCD ) + USE SIGNAL ;
    - flop1_q ( flop1 Q ) ( flop2 SCD ) + USE SIGNAL ;
    - scan_out[0] ( flop2 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
