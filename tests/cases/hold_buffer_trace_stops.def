VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_buffer_trace_stops ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- din + NET din + DIRECTION INPUT + USE SIGNAL ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
- dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

COMPONENTS 20 ;
- clkbuf_a BUFx2_ASAP7_75t_L ;
- clkbuf_b BUFx2_ASAP7_75t_L ;
- icg ICGx1_ASAP7_75t_L ;
- flop_a1 SDFHx1_ASAP7_75t_L ;
- flop_a2 SDFHx1_ASAP7_75t_L ;
- flop_b1 SDFHx1_ASAP7_75t_L ;
- flop_g1 SDFHx1_ASAP7_75t_L ;
- logic_and AND2x2_ASAP7_75t_L ;
- input1 BUFx2_ASAP7_75t_L ;
- output1 BUFx2_ASAP7_75t_L ;
- ram fakeram_256x64 ;
- hold1 BUFx2_ASAP7_75t_L ;
- hold2 BUFx2_ASAP7_75t_L ;
- hold3 BUFx2_ASAP7_75t_L ;
- hold4 BUFx2_ASAP7_75t_L ;
- hold5 BUFx2_ASAP7_75t_L ;
- hold6 BUFx2_ASAP7_75t_L ;
- hold7 BUFx2_ASAP7_75t_L ;
- hold8 BUFx2_ASAP7_75t_L ;
- hold9 BUFx2_ASAP7_75t_L ;
END COMPONENTS

NETS 24 ;
- clk ( PIN clk ) ( clkbuf_a A ) ( clkbuf_b A ) ( icg CLK ) ( ram clk ) + USE CLOCK ;
- clk_leaf_a ( clkbuf_a Y ) ( flop_a1 CLK ) ( flop_a2 CLK ) + USE CLOCK ;
- clk_leaf_b ( clkbuf_b Y ) ( flop_b1 CLK ) + USE CLOCK ;
- clk_gated ( icg GCLK ) ( flop_g1 CLK ) + USE CLOCK ;
- din ( PIN din ) ( hold5 A ) ;
- din_held ( hold5 Y ) ( input1 A ) ;
- din_buffered ( input1 Y ) ( flop_a1 D ) ;
- enable ( PIN enable ) ( icg SE ) ( flop_a1 SE ) ( flop_a2 SE ) ( flop_b1 SE ) ( flop_g1 SE ) ;
- a1_qn ( flop_a1 QN ) ( hold1 A ) ( hold3 A ) ( hold8 A ) ;
- scan_a2 ( hold1 Y ) ( flop_a2 SI ) ;
- a2_qn ( flop_a2 QN ) ( hold2 A ) ( hold7 A ) ;
- scan_b1 ( hold2 Y ) ( flop_b1 SI ) ;
- and_a ( hold3 Y ) ( logic_and A ) ;
- b1_qn ( flop_b1 QN ) ( logic_and B ) ( hold6 A ) ( hold9 A ) ;
- and_y ( logic_and Y ) ( hold4 A ) ;
- b1_d ( hold4 Y ) ( flop_b1 D ) ;
- dout_held ( hold6 Y ) ( output1 A ) ;
- dout ( output1 Y ) ( PIN dout ) ;
- ram_address ( hold7 Y ) ( ram addr_in[0] ) ;
- gate_enable ( hold8 Y ) ( icg ENA ) ;
- dangling ( hold9 Y ) ;
- g1_qn ( flop_g1 QN ) ( flop_g1 D ) ;
- scan_a1 ( flop_g1 SI ) ( flop_a1 SI ) ;
- ram_out ( ram rd_out[0] ) ;
END NETS

END DESIGN
