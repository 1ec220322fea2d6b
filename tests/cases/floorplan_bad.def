VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cme_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 166320 166320 ) ;
ROW ROW_1 asap7sc7p5t 2160 3240 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 3510 N DO 3000 BY 1 STEP 54 0 ;
TRACKS X 16 DO 2599 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 2599 STEP 64 LAYER M7 ;
COMPONENTS 5 ;
    - u_bank0 fakeram_256x64 + FIXED ( 89856 100000 ) N + HALO 1080 1080 1080 1080 ;
    - u_bank1 fakeram_256x64 + FIXED ( 131328 100000 ) N ;
    - u_buffer0 fakeregfile_64x64 + FIXED ( 17280 50000 ) N + HALO 1080 1080 1080 1080 ;
    - u_sync/settle DFFASRHQNx1_ASAP7_75t_R + PLACED ( 40000 3240 ) FS ;
    - u_tracker/count DFFHQNx1_ASAP7_75t_R + PLACED ( 88000 101000 ) N ;
END COMPONENTS
PINS 3 ;
    - cs0_valid + NET cs0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 166278 80000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + FIXED ( 80000 166278 ) N ;
END PINS
NETS 1 ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
