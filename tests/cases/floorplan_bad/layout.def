# A layout that breaks the floorplan and scan targets, for flow/check_floorplan.py.
# Planted faults: a 2.4:1 outline, bank 2 in R0, a buffer in the first pin channel,
# eg_valid on the west edge, macros 1 to 9 without supply vias, and one chain that
# crosses from core_clk to ring_clk, ends on a synchronizer's first stage and inverts,
# a second stage outside every chain, and M5 tracks over five banks' pin columns.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 100000 ) ;
TRACKS X 12 DO 5000 STEP 48 LAYER M5 ;
ROW ROW_0 asap7sc7p5t 1350 1350 N DO 4394 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1350 98380 N DO 4394 BY 1 STEP 54 0 ;
VIAS 1 ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) ;
END VIAS
COMPONENTS 15 ;
    - g_bank\[0\].u_mem fakeram_256x128 + FIXED ( 20000 14650 ) FN ;
    - g_bank\[1\].u_mem fakeram_256x128 + FIXED ( 44820 14650 ) N ;
    - g_bank\[2\].u_mem fakeram_256x128 + FIXED ( 61540 14650 ) N ;
    - g_bank\[3\].u_mem fakeram_256x128 + FIXED ( 86360 14650 ) N ;
    - g_bank\[4\].u_mem fakeram_256x128 + FIXED ( 103080 14650 ) FN ;
    - g_bank\[5\].u_mem fakeram_256x128 + FIXED ( 127900 14650 ) N ;
    - g_bank\[6\].u_mem fakeram_256x128 + FIXED ( 144620 14650 ) FN ;
    - g_bank\[7\].u_mem fakeram_256x128 + FIXED ( 169440 14650 ) N ;
    - u_desc fakeregfile_128x64 + FIXED ( 204000 65050 ) FN ;
    - u_next fakeregfile_128x64 + FIXED ( 215600 65050 ) FN ;
    - flop_core SDFHx1_ASAP7_75t_L + PLACED ( 10000 5000 ) N ;
    - flop_ring SDFHx1_ASAP7_75t_L + PLACED ( 12000 5000 ) N ;
    - flop_sync SDFHx1_ASAP7_75t_L + PLACED ( 14000 5000 ) N ;
    - flop_sync_second SDFHx1_ASAP7_75t_L + PLACED ( 16000 5000 ) N ;
    - stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 40000 50000 ) N ;
END COMPONENTS
PINS 7 ;
    - in_pcie_valid + NET in_pcie_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40 80000 ) N ;
    - eg_valid + NET eg_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40 60000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 120000 40 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 100000 40 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 130000 40 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 131000 40 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 132000 40 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 1350 20000 ) ( 238650 20000 )
      NEW M9 1600 + SHAPE STRIPE ( 20000 1350 ) ( 20000 98650 )
      NEW M4 0 + SHAPE STRIPE ( 28000 90000 ) VIA45_1_2_58_58 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 1350 20000 ) ( 238650 20000 )
      NEW M9 1600 + SHAPE STRIPE ( 20000 1350 ) ( 20000 98650 )
      NEW M4 0 + SHAPE STRIPE ( 28000 90000 ) VIA45_1_2_58_58 ;
END SPECIALNETS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( flop_core CLK ) ( flop_sync CLK ) ( flop_sync_second CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( flop_ring CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_core SE ) ( flop_ring SE ) ( flop_sync SE ) ( flop_sync_second SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_core SI ) + USE SIGNAL ;
    - core_q ( flop_core QN ) ( flop_ring SI ) ( flop_ring D ) + USE SIGNAL ;
    - ring_q ( flop_ring QN ) ( flop_sync SI ) ( flop_sync D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_sync QN ) ( flop_sync_second D ) + USE SIGNAL ;
    - bank_clock_0 ( g_bank\[0\].u_mem clk ) ( g_bank\[1\].u_mem clk ) ( g_bank\[2\].u_mem clk ) ( g_bank\[3\].u_mem clk ) + USE SIGNAL ;
    - bank_clock_1 ( g_bank\[4\].u_mem clk ) ( g_bank\[5\].u_mem clk ) ( g_bank\[6\].u_mem clk ) ( g_bank\[7\].u_mem clk ) + USE SIGNAL ;
END NETS
END DESIGN
