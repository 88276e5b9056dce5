VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN silkworm_ice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 177120 127710 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3200 BY 1 STEP 54 0 ;
ROW ROW_456 asap7sc7p5t 2160 125280 N DO 3200 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_res_store.u_ram_0.u_macro fakeram_256x128 + FIXED ( 33264 21600 ) N + HALO 1080 1080 1080 1080 ;
    - u_res_store.u_ram_1.u_macro fakeram_256x128 + FIXED ( 81216 21600 ) N + HALO 5000 5000 5000 5000 ;
    - u_res_store.u_ram_2.u_macro fakeram_256x128 + FIXED ( 106704 21600 ) N + HALO 1080 1080 1080 1080 ;
    - u_cov_store.u_ram_0.u_macro fakeregfile_128x64 + FIXED ( 125712 12960 ) FN + HALO 1080 1080 1080 1080 ;
    - u_cov_store.u_ram_1.u_macro fakeregfile_128x64 + FIXED ( 125712 46560 ) FN + HALO 1080 1080 1080 1080 ;
    - u_cov_store.u_ram_2.u_macro fakeregfile_128x64 + FIXED ( 125712 80160 ) FN + HALO 1080 1080 1080 1080 ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 20016 127662 ) S ;
    - srs_tdata[0] + NET srs_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 177072 100044 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 40008 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - srs_tdata[0] ( PIN srs_tdata[0] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
