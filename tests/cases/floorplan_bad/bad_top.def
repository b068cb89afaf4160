# Bad top floorplan: square outline, bank 5 unmirrored, a 20 um channel, a cell in the sensor halo,
# no M4 blockage over the sensor, clk and fetch_valid on the wrong edges, and one plain flop off any chain
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;

COMPONENTS 11 ;
- u_bank0 bpu_bank + PLACED ( 2000 110000 ) N ;
- u_bank1 bpu_bank + PLACED ( 44000 110000 ) N ;
- u_bank2 bpu_bank + PLACED ( 104000 110000 ) N ;
- u_bank3 bpu_bank + PLACED ( 146000 110000 ) N ;
- u_bank4 bpu_bank + PLACED ( 2000 10000 ) FS ;
- u_bank5 bpu_bank + PLACED ( 44000 10000 ) N ;
- u_bank6 bpu_bank + PLACED ( 104000 10000 ) FS ;
- u_bank7 bpu_bank + PLACED ( 146000 10000 ) FS ;
- u_sensor droop_sensor + PLACED ( 88000 80000 ) N ;
- halo_buffer BUFx2_ASAP7_75t_R + PLACED ( 86000 82000 ) N ;
- plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 90000 ) N ;
END COMPONENTS

PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 24 12 )
  + PLACED ( 0 100000 ) N ;
- fetch_valid + NET fetch_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 24 )
  + PLACED ( 50000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 24 )
  + PLACED ( 60000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 24 )
  + PLACED ( 70000 0 ) N ;
END PINS

BLOCKAGES 3 ;
- LAYER M1 RECT ( 88000 80000 ) ( 112000 104000 ) ;
- LAYER M2 RECT ( 88000 80000 ) ( 112000 104000 ) ;
- LAYER M3 RECT ( 88000 80000 ) ( 112000 104000 ) ;
END BLOCKAGES

NETS 4 ;
- clk ( PIN clk ) ( plain_flop CLK ) ( u_bank0 clk ) ;
- fetch_valid ( PIN fetch_valid ) ( plain_flop D ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_bank0 scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_bank0 scan_out[0] ) ;
END NETS

END DESIGN
