VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metrics_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 36000 ) ;
ROW ROW_0 asap7sc7p5t 1200 1620 N DO 400 BY 120 STEP 54 270 ;
COMPONENTS 10 ;
    - u_ram fakeregfile_64x64 + FIXED ( 2160 2700 ) FN + HALO 1080 1080 1080 1080 ;
    - hold1 BUFx2_ASAP7_75t_SL + PLACED ( 13000 1620 ) N ;
    - hold2 BUFx2_ASAP7_75t_SL + PLACED ( 13270 1620 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 13540 1620 ) N ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 14620 1620 ) N ;
    - u_nand NAND2x1_ASAP7_75t_SL
      + PLACED ( 14782 1620 ) N ;
    - u_inverter_fast INVx1_ASAP7_75t_SL + PLACED ( 15106 1620 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1200 1620 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 15268 1620 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + PLACED ( 15322 1620 ) N ;
END COMPONENTS
END DESIGN
