VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_reach ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 23 ;
    - spare_00_00_tie TIELOx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - spare_00_00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 162 0 ) N ;
    - spare_00_00_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 486 0 ) N ;
    - spare_00_00_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 810 0 ) N ;
    - spare_00_00_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 1134 0 ) N ;
    - spare_00_00_inv_0 INVx1_ASAP7_75t_L + PLACED ( 1458 0 ) N ;
    - spare_00_00_inv_1 INVx1_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
    - spare_00_00_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 1782 0 ) N ;
    - spare_00_00_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 2322 0 ) N ;
    - spare_00_00_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 2862 0 ) N ;
    - spare_00_00_buf BUFx4_ASAP7_75t_L + PLACED ( 3510 0 ) N ;
    - spare_00_00_flop SDFHx1_ASAP7_75t_L + PLACED ( 3888 0 ) N ;
    - spare_01_00c_tie TIELOx1_ASAP7_75t_L + PLACED ( 20000 270 ) FS ;
    - spare_01_00c_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 20162 270 ) FS ;
    - spare_01_00c_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 20486 270 ) FS ;
    - spare_01_00c_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 20810 270 ) FS ;
    - spare_01_00c_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 21134 270 ) FS ;
    - spare_01_00c_inv_0 INVx1_ASAP7_75t_L + PLACED ( 21458 270 ) FS ;
    - spare_01_00c_inv_1 INVx1_ASAP7_75t_L + PLACED ( 21620 270 ) FS ;
    - spare_01_00c_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 21782 270 ) FS ;
    - spare_01_00c_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 22322 270 ) FS ;
    - spare_01_00c_buf BUFx4_ASAP7_75t_L + PLACED ( 22862 270 ) FS ;
    - spare_01_00c_flop SDFHx1_ASAP7_75t_L + PLACED ( 23240 270 ) FS ;
END COMPONENTS
NETS 3 ;
    - spare_00_00_lo ( spare_00_00_tie L ) ( spare_00_00_nand2_0 A ) ( spare_00_00_nand2_0 B ) ( spare_00_00_nand2_1 A ) ( spare_00_00_nand2_1 B ) ( spare_00_00_nor2_0 A ) ( spare_00_00_nor2_0 B ) ( spare_00_00_nor2_1 A ) ( spare_00_00_nor2_1 B ) ( spare_00_00_inv_0 A ) ( spare_00_00_inv_1 A ) ( spare_00_00_aoi22 A1 ) ( spare_00_00_aoi22 A2 ) ( spare_00_00_aoi22 B1 ) ( spare_00_00_aoi22 B2 ) ( spare_00_00_oai22 A1 ) ( spare_00_00_oai22 A2 ) ( spare_00_00_oai22 B1 ) ( spare_00_00_oai22 B2 ) ( spare_00_00_xor2 A ) ( spare_00_00_xor2 B ) ( spare_00_00_buf A ) ( spare_00_00_flop CLK ) ( spare_00_00_flop D ) ( spare_00_00_flop SE ) ( spare_00_00_flop SI ) + USE SIGNAL ;
    - spare_01_00c_lo ( spare_01_00c_tie L ) ( spare_01_00c_nand2_0 A ) ( spare_01_00c_nand2_0 B ) ( spare_01_00c_nand2_1 A ) ( spare_01_00c_nand2_1 B ) ( spare_01_00c_nor2_0 A ) ( spare_01_00c_nor2_0 B ) ( spare_01_00c_nor2_1 A ) ( spare_01_00c_nor2_1 B ) ( spare_01_00c_inv_0 A ) ( spare_01_00c_inv_1 A ) ( spare_01_00c_aoi22 A1 ) ( spare_01_00c_aoi22 A2 ) ( spare_01_00c_aoi22 B1 ) ( spare_01_00c_aoi22 B2 ) ( spare_01_00c_oai22 A1 ) ( spare_01_00c_oai22 A2 ) ( spare_01_00c_oai22 B1 ) ( spare_01_00c_oai22 B2 ) ( spare_01_00c_buf A ) ( spare_01_00c_flop CLK ) ( spare_01_00c_flop D ) ( spare_01_00c_flop SI ) + USE SIGNAL ;
    - stray ( spare_01_00c_flop SE ) + USE SIGNAL ;
END NETS
END DESIGN
