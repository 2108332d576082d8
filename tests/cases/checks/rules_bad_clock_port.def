# Negative case: the clock port's pin on Metal3, reached by a short Metal3 wire and via inside its window
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 30240 ) ;
ROW row0 CoreSite 0 0 N DO 84 BY 1 STEP 480 0 ;
ROW row1 CoreSite 0 3780 FS DO 84 BY 1 STEP 480 0 ;
ROW row2 CoreSite 0 7560 N DO 84 BY 1 STEP 480 0 ;
ROW row3 CoreSite 0 11340 FS DO 84 BY 1 STEP 480 0 ;
ROW row4 CoreSite 0 15120 N DO 84 BY 1 STEP 480 0 ;
ROW row5 CoreSite 0 18900 FS DO 84 BY 1 STEP 480 0 ;
ROW row6 CoreSite 0 22680 N DO 84 BY 1 STEP 480 0 ;
ROW row7 CoreSite 0 26460 FS DO 84 BY 1 STEP 480 0 ;
VIAS 4 ;
- via1_case + RECT Metal1 ( -150 -150 ) ( 150 150 ) + RECT Via1 ( -95 -95 ) ( 95 95 ) + RECT Metal2 ( -150 -150 ) ( 150 150 ) ;
- via2_case + RECT Metal2 ( -150 -150 ) ( 150 150 ) + RECT Via2 ( -95 -95 ) ( 95 95 ) + RECT Metal3 ( -150 -150 ) ( 150 150 ) ;
- via3_case + RECT Metal3 ( -150 -150 ) ( 150 150 ) + RECT Via3 ( -95 -95 ) ( 95 95 ) + RECT Metal4 ( -150 -150 ) ( 150 150 ) ;
- via4_case + RECT Metal4 ( -150 -150 ) ( 150 150 ) + RECT Via4 ( -95 -95 ) ( 95 95 ) + RECT Metal5 ( -150 -150 ) ( 150 150 ) ;
END VIAS
COMPONENTS 9 ;
- clkbuf0 sg13g2_buf_8 + PLACED ( 4800 7560 ) N ;
- clkbuf1 sg13g2_buf_1 + PLACED ( 16320 7560 ) N ;
- ff0 sg13g2_dfrbp_1 + PLACED ( 19200 7560 ) N ;
- cg0 sg13g2_slgcp_1 + PLACED ( 4800 15120 ) N ;
- ff1 sg13g2_dfrbp_1 + PLACED ( 14400 15120 ) N ;
- mux0 sg13g2_a22oi_1 + PLACED ( 9600 22680 ) N ;
- fill0 sg13g2_fill_1 + PLACED ( 12480 22680 ) N ;
- inv0 sg13g2_inv_1 + PLACED ( 12960 22680 ) N ;
- inv1 sg13g2_inv_1 + PLACED ( 7680 22680 ) N ;
END COMPONENTS
PINS 2 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 9240 ) N ;
- spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal5 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 10920 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED Metal5 800 + SHAPE STRIPE ( 0 840 ) ( 40320 840 )
  NEW Metal5 800 + SHAPE STRIPE ( 0 5880 ) ( 40320 5880 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED Metal5 800 + SHAPE STRIPE ( 0 4200 ) ( 40320 4200 ) ;
END SPECIALNETS
BLOCKAGES 3 ;
- LAYER Metal5 RECT ( 0 1580 ) ( 40320 1780 ) ;
- LAYER Metal5 RECT ( 0 3260 ) ( 40320 3460 ) ;
- LAYER Metal5 RECT ( 0 8300 ) ( 40320 8500 ) ;
END BLOCKAGES
NETS 5 ;
- core_clk ( PIN core_clk ) ( clkbuf0 A ) + USE CLOCK
  + ROUTED Metal3 ( 100 9240 ) ( 400 9240 ) via3_case
  NEW Metal4 ( 400 9240 ) ( 5840 9240 ) via3_case
  NEW Metal3 ( 5840 9240 ) via2_case
  NEW Metal2 ( 5840 9240 ) via1_case ;
- clk_root ( clkbuf0 X ) ( clkbuf1 A ) ( cg0 CLK ) + USE CLOCK
  + ROUTED Metal1 ( 10400 9240 ) via1_case
  NEW Metal2 ( 10400 9240 ) via2_case
  NEW Metal3 ( 10400 9240 ) via3_case
  NEW Metal4 ( 10400 9240 ) ( 10400 10920 ) via4_case
  NEW Metal5 ( 10400 10920 ) ( 16800 10920 )
  NEW Metal5 ( 16800 10920 ) via4_case
  NEW Metal4 ( 16800 10920 ) ( 16800 9660 ) via3_case
  NEW Metal3 ( 16800 9660 ) via2_case
  NEW Metal2 ( 16800 9660 ) via1_case
  NEW Metal4 ( 10400 10920 ) ( 10400 16900 ) ( 10540 16900 ) via3_case
  NEW Metal3 ( 10540 16900 ) via2_case
  NEW Metal2 ( 10540 16900 ) via1_case ;
- clk_leaf ( clkbuf1 X ) ( ff0 CLK ) + USE CLOCK
  + ROUTED Metal1 ( 17760 10160 ) via1_case
  NEW Metal2 ( 17760 10160 ) ( 25920 10160 ) ( 25920 9240 ) via1_case ;
- gclk ( cg0 GCLK ) ( ff1 CLK ) + USE CLOCK
  + ROUTED Metal1 ( 12440 17720 ) via1_case
  NEW Metal2 ( 12440 17720 ) ( 21120 17720 ) ( 21120 16800 ) via1_case ;
- spare_in ( PIN spare_in ) ( inv1 A )
  + ROUTED Metal5 ( 100 10920 ) ( 8040 10920 ) ;
END NETS
END DESIGN
