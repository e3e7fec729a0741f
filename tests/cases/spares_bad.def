VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 5400 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 1000 BY 1 STEP 54 0 ;

REGIONS 1 ;
- pt_stage1 ( 48600 0 ) ( 54000 5400 ) + TYPE FENCE ;
END REGIONS

COMPONENTS 29 ;
- u_clkbuf BUFx4_ASAP7_75t_L + PLACED ( 1026 540 ) N ;
- u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 2052 540 ) N ;
- u_inv INVx1_ASAP7_75t_L + PLACED ( 4050 540 ) N ;
- u_gate AND2x2_ASAP7_75t_L + PLACED ( 5022 540 ) N ;
- u_out NAND2x1_ASAP7_75t_L + PLACED ( 6048 540 ) N ;
- spare_c0_r0_tielo TIELOx1_ASAP7_75t_L + PLACED ( 8478 2700 ) N ;
- spare_c0_r0_inv_0 INVx2_ASAP7_75t_L + PLACED ( 8640 2700 ) N ;
- spare_c0_r0_inv_1 INVx2_ASAP7_75t_L + PLACED ( 8856 2700 ) N ;
- spare_c0_r0_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 9072 2700 ) N ;
- spare_c0_r0_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 9342 2700 ) N ;
- spare_c0_r0_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 9666 2700 ) N ;
- spare_c0_r0_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 9990 2700 ) N ;
- spare_c0_r0_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 8478 2970 ) FS ;
- spare_c0_r0_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 8802 2970 ) FS ;
- spare_c0_r0_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 9234 2970 ) FS ;
- spare_c0_r0_ao22_0 AO22x1_ASAP7_75t_L + PLACED ( 9666 2970 ) FS ;
- spare_c0_r0_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 10152 2970 ) FS ;
- spare_c1_r0_tielo TIELOx1_ASAP7_75t_L + PLACED ( 28458 2700 ) N ;
- spare_c1_r0_inv_0 INVx2_ASAP7_75t_L + PLACED ( 28620 2700 ) N ;
- spare_c1_r0_inv_1 INVx2_ASAP7_75t_L + PLACED ( 28836 2700 ) N ;
- spare_c1_r0_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 29052 2700 ) N ;
- spare_c1_r0_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 29322 2700 ) N ;
- spare_c1_r0_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 29646 2700 ) N ;
- spare_c1_r0_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 29970 2700 ) N ;
- spare_c1_r0_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 28458 2970 ) FS ;
- spare_c1_r0_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 28782 2970 ) FS ;
- spare_c1_r0_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 29214 2970 ) FS ;
- spare_c1_r0_ao22_0 AO22x1_ASAP7_75t_L + PLACED ( 29646 2970 ) FS ;
- spare_c1_r0_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 30132 2970 ) FS ;
END COMPONENTS

PINS 6 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
- din + NET din + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in_0 + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL ;
- dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out_0 + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 13 ;
- clk_core ( PIN clk_core ) ( u_clkbuf A ) + USE CLOCK ;
- din ( PIN din ) ( u_flop_0 D ) ;
- dout ( PIN dout ) ( u_out Y ) ;
- n_clk_leaf ( u_clkbuf Y ) ( u_flop_0 CLK ) ( u_gate A ) ( spare_c0_r0_flop_0 CLK ) + USE CLOCK ;
- n_enable ( u_inv Y ) ( u_gate B ) ( u_out B ) ( spare_c1_r0_nor2_1 B ) ( spare_c1_r0_flop_0 D ) ;
- n_gated ( u_gate Y ) ( spare_c1_r0_flop_0 CLK ) ;
- n_q0 ( u_flop_0 QN ) ( u_inv A ) ( spare_c0_r0_flop_0 SI ) ;
- n_sum ( u_out A ) ( spare_c1_r0_nand2_0 Y ) ;
- scan_en ( PIN scan_en ) ( u_flop_0 SE ) ( spare_c0_r0_flop_0 SE ) ( spare_c1_r0_flop_0 SE ) ;
- scan_in_0 ( PIN scan_in_0 ) ( u_flop_0 SI ) ;
- scan_out_0 ( PIN scan_out_0 ) ( spare_c0_r0_flop_0 QN ) ;
- spare_c0_r0_low ( spare_c0_r0_tielo L ) ( spare_c0_r0_inv_0 A ) ( spare_c0_r0_inv_1 A ) ( spare_c0_r0_buf_0 A ) ( spare_c0_r0_nand2_0 A ) ( spare_c0_r0_nand2_0 B ) ( spare_c0_r0_nand2_1 A ) ( spare_c0_r0_nand2_1 B ) ( spare_c0_r0_nor2_0 A ) ( spare_c0_r0_nor2_0 B ) ( spare_c0_r0_nor2_1 A ) ( spare_c0_r0_nor2_1 B ) ( spare_c0_r0_aoi21_0 A1 ) ( spare_c0_r0_aoi21_0 A2 ) ( spare_c0_r0_aoi21_0 B ) ( spare_c0_r0_oai21_0 A1 ) ( spare_c0_r0_oai21_0 A2 ) ( spare_c0_r0_oai21_0 B ) ( spare_c0_r0_ao22_0 A1 ) ( spare_c0_r0_ao22_0 A2 ) ( spare_c0_r0_ao22_0 B1 ) ( spare_c0_r0_ao22_0 B2 ) ( spare_c0_r0_flop_0 D ) ;
- spare_c1_r0_low ( spare_c1_r0_tielo L ) ( spare_c1_r0_inv_0 A ) ( spare_c1_r0_inv_1 A ) ( spare_c1_r0_buf_0 A ) ( spare_c1_r0_nand2_0 A ) ( spare_c1_r0_nand2_0 B ) ( spare_c1_r0_nand2_1 A ) ( spare_c1_r0_nand2_1 B ) ( spare_c1_r0_nor2_0 A ) ( spare_c1_r0_nor2_0 B ) ( spare_c1_r0_nor2_1 A ) ( spare_c1_r0_aoi21_0 A1 ) ( spare_c1_r0_aoi21_0 A2 ) ( spare_c1_r0_aoi21_0 B ) ( spare_c1_r0_oai21_0 A1 ) ( spare_c1_r0_oai21_0 A2 ) ( spare_c1_r0_oai21_0 B ) ( spare_c1_r0_ao22_0 A1 ) ( spare_c1_r0_ao22_0 A2 ) ( spare_c1_r0_ao22_0 B1 ) ( spare_c1_r0_ao22_0 B2 ) ;
END NETS

END DESIGN
