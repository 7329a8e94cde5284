# ==============================================================================
# floorplan_bad.def    Placed design that breaks the floorplan and scan plan
# ==============================================================================
# The outline is 2:1, a cell and a supply strap lie in the keep-out, which has
# no blockages, two ports sit on the wrong edge, a bank faces the wrong way
# and a queue slice stands off the south edge, a supply pin is left open,
# two macros overlap, and there is one scan chain of two flip-flops.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 58650 FS DO 2000 BY 1 STEP 54 0 ;

COMPONENTS 9 ;
- u_rowbuf.u_bank_s0_p0.u_ram fakeram_256x64 + FIXED ( 1080 17920 ) FN ;
- u_rowbuf.u_bank_s1_p0.u_ram fakeram_256x64 + FIXED ( 10000 17920 ) N ;
- u_recq.u_slice0.u_ram fakeregfile_128x64 + FIXED ( 50000 5000 ) FS ;
- u_clocks.u_core_mux0.u_mux AO22x2_ASAP7_75t_R + PLACED ( 60000 1080 ) N ;
- u_pix.first SDFHx1_ASAP7_75t_R + PLACED ( 61000 1080 ) N ;
- u_pix.second SDFHx1_ASAP7_75t_R + PLACED ( 63000 1080 ) N ;
- u_pix.third SDFHx1_ASAP7_75t_R + PLACED ( 65000 1080 ) N ;
- u_xtalk.lane BUFx2_ASAP7_75t_R + PLACED ( 90000 30000 ) N ;
- u_out.open_supply BUFx2_ASAP7_75t_R + PLACED ( 67000 1080 ) N ;
END COMPONENTS

PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 60000 60000 ) S ;
- s_axis_pix_tdata[0] + NET s_axis_pix_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 100000 60000 ) S ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 101000 60000 ) S ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M9 ( -12 0 ) ( 12 48 ) + PLACED ( 102000 60000 ) S ;
- m_axis_res_tvalid + NET m_axis_res_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 30000 ) E ;
END PINS

SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M2 18 + SHAPE STRIPE ( 1080 30000 ) ( 118920 30000 ) ;
- VSS ( u_pix.first VSS ) ( u_pix.second VSS ) ( u_pix.third VSS ) + USE GROUND ;
END SPECIALNETS

NETS 7 ;
- clk ( PIN clk ) ( u_clocks.u_core_mux0.u_mux A1 ) + USE SIGNAL ;
- group_clk ( u_clocks.u_core_mux0.u_mux Y ) ( u_pix.first CLK ) ( u_pix.second CLK ) ( u_pix.third CLK ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( u_pix.first SE ) ( u_pix.second SE ) ( u_pix.third SE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( u_pix.first SI ) + USE SIGNAL ;
- chain_link ( u_pix.first QN ) ( u_pix.second SI ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( u_pix.second QN ) + USE SIGNAL ;
- s_axis_pix_tdata[0] ( PIN s_axis_pix_tdata[0] ) ( u_pix.first D ) + USE SIGNAL ;
END NETS

END DESIGN
