VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;

COMPONENTS 22 ;
- u_inv_0 INVx1_ASAP7_75t_SL ;
- u_inv_1 INVx1_ASAP7_75t_SL ;
- u_nand_0 NAND2xp5_ASAP7_75t_SL ;
- u_nand_1 NAND2xp5_ASAP7_75t_SL ;
- u_nor_0 NOR2xp33_ASAP7_75t_SL ;
- u_buf_0 BUFx2_ASAP7_75t_SL ;
- u_flop_0 DFFHQNx1_ASAP7_75t_SL ;
- u_inv_2 INVx1_ASAP7_75t_L ;
- u_nand_2 NAND2xp5_ASAP7_75t_L ;
- u_flop_1 DFFHQNx1_ASAP7_75t_L ;
- u_tap_0 TAPCELL_ASAP7_75t_L ;
- u_tap_1 TAPCELL_ASAP7_75t_L ;
- u_tap_2 TAPCELL_ASAP7_75t_L ;
- u_tap_3 TAPCELL_ASAP7_75t_L ;
- u_decap_0 DECAPx2_ASAP7_75t_L ;
- u_decap_1 DECAPx2_ASAP7_75t_L ;
- u_decap_2 DECAPx2_ASAP7_75t_L ;
- u_fill_0 FILLER_ASAP7_75t_L ;
- u_fill_1 FILLER_ASAP7_75t_L ;
- u_fill_2 FILLER_ASAP7_75t_L ;
- u_fill_3 FILLERxp5_ASAP7_75t_L ;
- u_fill_4 FILLERxp5_ASAP7_75t_L ;
END COMPONENTS

END DESIGN
