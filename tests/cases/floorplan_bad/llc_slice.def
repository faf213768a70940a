VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN llc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 737424 394470 ) ;

ROW row_south asap7sc7p5t 2160 2160 FS DO 13576 BY 1 STEP 54 0 ;
ROW row_north asap7sc7p5t 2160 392040 N DO 13576 BY 1 STEP 54 0 ;

COMPONENTS 11 ;
- u_bank0 llc_bank + FIXED ( 2160 243000 ) N ;
- u_bank1 llc_bank + FIXED ( 188352 243000 ) N ;
- u_bank2 llc_bank + FIXED ( 374544 243000 ) N ;
- u_bank3 llc_bank + FIXED ( 560736 243000 ) N ;
- u_bank4 llc_bank + FIXED ( 2160 2160 ) FS ;
- u_bank5 llc_bank + FIXED ( 188352 2160 ) N ;
- u_bank6 llc_bank + FIXED ( 374544 2160 ) FS ;
- u_bank7 llc_bank + FIXED ( 560736 2160 ) FS ;
- u_cell_on_bank BUFx2_ASAP7_75t_L + PLACED ( 250020 300240 ) N ;
- u_plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 370008 190080 ) N ;
- u_scan_flop SDFHx1_ASAP7_75t_L + PLACED ( 372168 190080 ) N ;
END COMPONENTS

PINS 4 ;
- mesh_rxreq_valid + NET mesh_rxreq_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 0 ) ( 16 300 ) + PLACED ( 368720 0 ) N ;
- mesh_txreq_valid + NET mesh_txreq_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M9 ( -20 0 ) ( 20 300 ) + PLACED ( 368720 394470 ) S ;
- ft_we_in[0] + NET ft_we_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 300 12 ) + PLACED ( 0 10012 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 368700 0 ) N ;
END PINS

NETS 4 ;
- mesh_rxreq_valid ( PIN mesh_rxreq_valid ) ;
- mesh_txreq_valid ( PIN mesh_txreq_valid ) ;
- ft_we_in[0] ( PIN ft_we_in[0] ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_scan_flop SI ) ;
END NETS

END DESIGN
