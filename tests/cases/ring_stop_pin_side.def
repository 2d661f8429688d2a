# ring_stop floorplan check case: tile_read_req_valid sits on the west edge instead of the north edge.
# Only the macros, one flop, one clock gate and a few pins are kept, so utilization and the chains miss as well.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ring_stop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 135216 111240 ) ;
ROW bottom asap7sc7p5t 1080 1080 N DO 2464 BY 1 STEP 54 0 ;
ROW top asap7sc7p5t 1080 109890 FS DO 2464 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- u_data_eject.g_direction\[0\].g_macro\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 1080 1104 ) FN ;
- u_data_eject.g_direction\[0\].g_macro\[1\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 19322 1104 ) N ;
- u_data_eject.g_direction\[0\].g_macro\[2\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 27682 1104 ) FN ;
- u_data_eject.g_direction\[0\].g_macro\[3\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 45924 1104 ) N ;
- u_data_eject.g_direction\[0\].g_macro\[4\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 54284 1104 ) FN ;
- u_data_eject.g_direction\[1\].g_macro\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 72526 1104 ) N ;
- u_data_eject.g_direction\[1\].g_macro\[1\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 80886 1104 ) FN ;
- u_data_eject.g_direction\[1\].g_macro\[2\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 99128 1104 ) N ;
- u_data_eject.g_direction\[1\].g_macro\[3\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 107488 1104 ) FN ;
- u_data_eject.g_direction\[1\].g_macro\[4\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 125730 1104 ) N ;
- flop SDFHx1_ASAP7_75t_L + PLACED ( 60480 60480 ) N ;
- gate ICGx1_ASAP7_75t_L + PLACED ( 64800 60480 ) N ;
END COMPONENTS
PINS 9 ;
- west_eb_data_valid + NET west_eb_data_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -96 -12 ) ( 96 12 )
    + PLACED ( 96 60012 ) N ;
- east_eb_data_valid + NET east_eb_data_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -96 -12 ) ( 96 12 )
    + PLACED ( 135120 60012 ) N ;
- west_wb_addr_valid + NET west_wb_addr_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M6 ( -96 -16 ) ( 96 16 )
    + PLACED ( 96 70016 ) N ;
- east_wb_addr_valid + NET east_wb_addr_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M6 ( -96 -16 ) ( 96 16 )
    + PLACED ( 135120 70016 ) N ;
- tile_read_req_valid + NET tile_read_req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -96 -12 ) ( 96 12 )
    + PLACED ( 96 80028 ) N ;
- tile_read_req_ready + NET tile_read_req_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M3 ( -9 -96 ) ( 9 96 )
    + PLACED ( 40005 111144 ) N ;
- reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -96 ) ( 12 96 )
    + PLACED ( 67596 96 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -96 ) ( 12 96 )
    + PLACED ( 67692 96 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M6 ( -384 -16 ) ( 384 16 )
    + PLACED ( 67608 55632 ) N ;
END PINS
NETS 9 ;
- west_eb_data_valid ( PIN west_eb_data_valid ) ;
- east_eb_data_valid ( PIN east_eb_data_valid ) ;
- west_wb_addr_valid ( PIN west_wb_addr_valid ) ;
- east_wb_addr_valid ( PIN east_wb_addr_valid ) ;
- tile_read_req_valid ( PIN tile_read_req_valid ) ;
- tile_read_req_ready ( PIN tile_read_req_ready ) ;
- reg_req ( PIN reg_req ) ;
- scan_en ( PIN scan_en ) ;
- clk ( PIN clk ) ;
END NETS
END DESIGN
