VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN honeyeater_gpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250000 125000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 4549 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 4549 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - g_vertex_bank[0].u_bank.u_macro fakeregfile_128x64 + FIXED ( 100000 50000 ) N ;
    - g_staging_buffer[0].u_stage.u_macro fakeram7_64x256 + FIXED ( 2160 2160 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 104000 60000 ) N ;
END COMPONENTS
PINS 2 ;
    - page_valid + NET page_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 60000 124900 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 30000 124900 ) N ;
END PINS
NETS 2 ;
    - page_valid ( PIN page_valid ) ;
    - clk_core ( PIN clk_core ) ( u_flop CLK ) ;
END NETS
END DESIGN
