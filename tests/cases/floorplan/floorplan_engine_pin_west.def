VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smc_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 82080 82080 ) ;
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 82068 41040 ) N ;
    - rd_slot[0] + NET rd_slot[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 82068 40032 ) N ;
    - rd_rsp_data[0] + NET rd_rsp_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 82068 39024 ) N ;
    - job_valid + NET job_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 12 41040 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) + USE CLOCK ;
    - rd_slot[0] ( PIN rd_slot[0] ) + USE SIGNAL ;
    - rd_rsp_data[0] ( PIN rd_rsp_data[0] ) + USE SIGNAL ;
    - job_valid ( PIN job_valid ) + USE SIGNAL ;
END NETS
END DESIGN
