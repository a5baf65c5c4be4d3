VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harq_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 63936 188460 ) ;
ROW ROW_0 asap7sc7p5t 0 2160 N DO 1184 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 2430 FS DO 1184 BY 1 STEP 54 0 ;
ROW ROW_600_1 asap7sc7p5t 0 164160 N DO 150 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_mem_desc.u_ram fakeram_256x64 + FIXED ( 5000 120000 ) W ;
    - u_mem_result.u_ram fakeram7_256x32 + FIXED ( 55576 146460 ) N ;
    - u_mem_jobq.u_regfile fakeregfile_64x64 + FIXED ( 55576 100000 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 2160 ) N ;
    - u_grant_q.count_q\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 54000 110000 ) N ;
    - _00001_ INVx2_ASAP7_75t_R + PLACED ( 40000 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M1 ( -16 -9 ) ( 16 9 )
        + FIXED ( 16 2169 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -31968 -144 ) ( 31968 144 )
        + FIXED ( 31968 8457 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 42 ) N ;
    - grant_valid + NET grant_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 90000 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_grant_q.count_q\[0\]$_SDFF_PP0_ CLK ) + USE SIGNAL ;
    - grant_valid ( PIN grant_valid ) ( _00001_ A ) + USE SIGNAL ;
END NETS
END DESIGN
