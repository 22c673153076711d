# =============================================================================
# pin_compare_bad.def : narrowed outline with moved and reordered pins
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN betanzos_dmc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 210762 152000 ) ;
PINS 9 ;
    - rq0_req_valid + NET rq0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1056 151958 ) N ;
    - rq7_rsp_valid + NET rq7_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -32 ) ( 16 32 )
        + PLACED ( 190032 151968 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 46668 42 ) N ;
    - dfi0_cs + NET dfi0_cs + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 68556 42 ) N ;
    - dfi1_cs + NET dfi1_cs + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 150048 42 ) N ;
    - csr_ack + NET csr_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 210720 61200 ) N ;
    - csr_req + NET csr_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + PLACED ( 210720 60876 ) N ;
    - err_corrected[0] + NET err_corrected[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + PLACED ( 210720 62004 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 113004 ) N ;
END PINS
END DESIGN
