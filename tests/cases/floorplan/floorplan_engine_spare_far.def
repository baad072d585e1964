VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smc_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108540 108540 ) ;
COMPONENTS 14 ;
    - logic_near INVx2_ASAP7_75t_R + PLACED ( 8100 8100 ) N ;
    - logic_far INVx2_ASAP7_75t_R + PLACED ( 97200 97200 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 5400 5400 ) N ;
    - spare_0_0 INVx2_ASAP7_75t_R + PLACED ( 5940 5400 ) N ;
    - spare_0_1 BUFx2_ASAP7_75t_R + PLACED ( 6480 5400 ) N ;
    - spare_0_2 NAND2x1_ASAP7_75t_R + PLACED ( 7020 5400 ) N ;
    - spare_0_3 NOR2x1_ASAP7_75t_R + PLACED ( 7560 5400 ) N ;
    - spare_0_4 AOI21x1_ASAP7_75t_R + PLACED ( 8100 5400 ) N ;
    - spare_0_5 OAI21x1_ASAP7_75t_R + PLACED ( 8640 5400 ) N ;
    - spare_0_6 XOR2x1_ASAP7_75t_R + PLACED ( 5400 5670 ) N ;
    - spare_0_7 XNOR2x1_ASAP7_75t_R + PLACED ( 6480 5670 ) N ;
    - spare_0_8 AO22x1_ASAP7_75t_R + PLACED ( 7560 5670 ) N ;
    - spare_0_9 SDFHx1_ASAP7_75t_L + PLACED ( 5400 5940 ) N ;
    - spare_0_10 ICGx1_ASAP7_75t_R + PLACED ( 7020 5940 ) N ;
END COMPONENTS
NETS 1 ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_0 A ) ( spare_0_1 A ) ( spare_0_2 A ) ( spare_0_2 B )
      ( spare_0_3 A ) ( spare_0_3 B ) ( spare_0_4 A1 ) ( spare_0_4 A2 ) ( spare_0_4 B )
      ( spare_0_5 A1 ) ( spare_0_5 A2 ) ( spare_0_5 B ) ( spare_0_6 A ) ( spare_0_6 B )
      ( spare_0_7 A ) ( spare_0_7 B ) ( spare_0_8 A1 ) ( spare_0_8 A2 ) ( spare_0_8 B1 ) ( spare_0_8 B2 )
      ( spare_0_9 CLK ) ( spare_0_9 D ) ( spare_0_9 SE ) ( spare_0_9 SI ) ( spare_0_10 ENA ) ( spare_0_10 SE ) ( spare_0_10 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
