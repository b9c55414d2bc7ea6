VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - _012345_ NAND2xp5_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - hold17 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2160 1080 ) N ;
    - spare_buffer3 BUFx4_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - clk_sram9 TIEHIx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
