VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harq_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 14 ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1000 0 ) N ;
    - DECAP_0_2 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 1500 0 ) N ;
    - u_mem_desc.u_ram fakeram_256x64 + FIXED ( 5000 5000 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 2500 0 ) N ;
    - _103_ AO21x1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - _104_ OA21x2_ASAP7_75t_R + PLACED ( 3500 0 ) N ;
    - u_ready_list.valid_q[2]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_L + PLACED ( 2000 270 ) N ;
    - clkbuf_1_0_clk BUFx12f_ASAP7_75t_L + PLACED ( 3000 270 ) N ;
    - rebuffer12 BUFx3_ASAP7_75t_R + PLACED ( 4000 270 ) N ;
    - _105_ AND4x2_ASAP7_75t_SL + PLACED ( 4500 270 ) N ;
    - hold7 HB1xp67_ASAP7_75t_R + PLACED ( 5000 270 ) N ;
END COMPONENTS
END DESIGN
