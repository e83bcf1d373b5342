VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 321840 231072 ) ;
COMPONENTS 110 ;
    - u_lane_0 svr_lane + FIXED ( 11664 158016 ) N ;
    - u_lane_1 svr_lane + FIXED ( 114912 158016 ) N ;
    - u_lane_2 svr_lane + FIXED ( 218160 158016 ) N ;
    - u_lane_3 svr_lane + FIXED ( 11664 85008 ) N ;
    - u_lane_4 svr_lane + FIXED ( 218160 85008 ) N ;
    - u_lane_5 svr_lane + FIXED ( 11664 12000 ) N ;
    - u_lane_6 svr_lane + FIXED ( 114912 12000 ) N ;
    - u_lane_7 svr_lane + FIXED ( 218160 12000 ) N ;
    - u_taps_0 fakeregfile_64x64 + FIXED ( 115344 117984 ) FN ;
    - u_taps_1 fakeregfile_64x64 + FIXED ( 129168 117984 ) N ;
    - u_taps_2 fakeregfile_64x64 + FIXED ( 138240 117984 ) FN ;
    - u_taps_3 fakeregfile_64x64 + FIXED ( 152064 117984 ) N ;
    - u_taps_4 fakeregfile_64x64 + FIXED ( 161136 117984 ) FN ;
    - u_taps_5 fakeregfile_64x64 + FIXED ( 174528 117984 ) N ;
    - u_taps_6 fakeregfile_64x64 + FIXED ( 184032 117984 ) FN ;
    - u_taps_7 fakeregfile_64x64 + FIXED ( 197424 117984 ) N ;
    - spare_000_tie TIELOx1_ASAP7_75t_L + PLACED ( 124524 92610 ) FS ;
    - spare_000_inv INVx2_ASAP7_75t_L + PLACED ( 124686 92610 ) FS ;
    - spare_000_buf BUFx4_ASAP7_75t_L + PLACED ( 124902 92610 ) FS ;
    - spare_000_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 125280 92610 ) FS ;
    - spare_000_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 125604 92610 ) FS ;
    - spare_000_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 125928 92610 ) FS ;
    - spare_000_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 126468 92610 ) FS ;
    - spare_000_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 127008 92610 ) FS ;
    - spare_000_mux2 AO22x1_ASAP7_75t_L + PLACED ( 127656 92610 ) FS ;
    - spare_001_tie TIELOx1_ASAP7_75t_L + PLACED ( 147420 92610 ) FS ;
    - spare_001_inv INVx2_ASAP7_75t_L + PLACED ( 147582 92610 ) FS ;
    - spare_001_buf BUFx4_ASAP7_75t_L + PLACED ( 147798 92610 ) FS ;
    - spare_001_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 148176 92610 ) FS ;
    - spare_001_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 148500 92610 ) FS ;
    - spare_001_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 148824 92610 ) FS ;
    - spare_001_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 149364 92610 ) FS ;
    - spare_001_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 149904 92610 ) FS ;
    - spare_001_mux2 AO22x1_ASAP7_75t_L + PLACED ( 150552 92610 ) FS ;
    - spare_002_tie TIELOx1_ASAP7_75t_L + PLACED ( 170262 92610 ) FS ;
    - spare_002_inv INVx2_ASAP7_75t_L + PLACED ( 170424 92610 ) FS ;
    - spare_002_buf BUFx4_ASAP7_75t_L + PLACED ( 170640 92610 ) FS ;
    - spare_002_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 171018 92610 ) FS ;
    - spare_002_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 171342 92610 ) FS ;
    - spare_002_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 171666 92610 ) FS ;
    - spare_002_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 172206 92610 ) FS ;
    - spare_002_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 172746 92610 ) FS ;
    - spare_002_mux2 AO22x1_ASAP7_75t_L + PLACED ( 173394 92610 ) FS ;
    - spare_003_tie TIELOx1_ASAP7_75t_L + PLACED ( 193158 92610 ) FS ;
    - spare_003_inv INVx2_ASAP7_75t_L + PLACED ( 193320 92610 ) FS ;
    - spare_003_buf BUFx4_ASAP7_75t_L + PLACED ( 193536 92610 ) FS ;
    - spare_003_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 193914 92610 ) FS ;
    - spare_003_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 194238 92610 ) FS ;
    - spare_003_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 194562 92610 ) FS ;
    - spare_003_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 195102 92610 ) FS ;
    - spare_003_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 195642 92610 ) FS ;
    - spare_003_mux2 AO22x1_ASAP7_75t_L + PLACED ( 196290 92610 ) FS ;
    - spare_004_tie TIELOx1_ASAP7_75t_L + PLACED ( 124524 108000 ) N ;
    - spare_004_inv INVx2_ASAP7_75t_L + PLACED ( 124686 108000 ) N ;
    - spare_004_buf BUFx4_ASAP7_75t_L + PLACED ( 124902 108000 ) N ;
    - spare_004_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 125280 108000 ) N ;
    - spare_004_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 125604 108000 ) N ;
    - spare_004_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 125928 108000 ) N ;
    - spare_004_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 126468 108000 ) N ;
    - spare_004_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 127008 108000 ) N ;
    - spare_004_mux2 AO22x1_ASAP7_75t_L + PLACED ( 127656 108000 ) N ;
    - spare_005_tie TIELOx1_ASAP7_75t_L + PLACED ( 147420 108000 ) N ;
    - spare_005_inv INVx2_ASAP7_75t_L + PLACED ( 147582 108000 ) N ;
    - spare_005_buf BUFx4_ASAP7_75t_L + PLACED ( 147798 108000 ) N ;
    - spare_005_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 148176 108000 ) N ;
    - spare_005_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 148500 108000 ) N ;
    - spare_005_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 148824 108000 ) N ;
    - spare_005_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 149364 108000 ) N ;
    - spare_005_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 149904 108000 ) N ;
    - spare_005_mux2 AO22x1_ASAP7_75t_L + PLACED ( 150552 108000 ) N ;
    - spare_006_tie TIELOx1_ASAP7_75t_L + PLACED ( 170262 108000 ) N ;
    - spare_006_inv INVx2_ASAP7_75t_L + PLACED ( 170424 108000 ) N ;
    - spare_006_buf BUFx4_ASAP7_75t_L + PLACED ( 170640 108000 ) N ;
    - spare_006_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 171018 108000 ) N ;
    - spare_006_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 171342 108000 ) N ;
    - spare_006_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 171666 108000 ) N ;
    - spare_006_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 172206 108000 ) N ;
    - spare_006_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 172746 108000 ) N ;
    - spare_006_mux2 AO22x1_ASAP7_75t_L + PLACED ( 173394 108000 ) N ;
    - spare_007_tie TIELOx1_ASAP7_75t_L + PLACED ( 193158 108000 ) N ;
    - spare_007_inv INVx2_ASAP7_75t_L + PLACED ( 193320 108000 ) N ;
    - spare_007_buf BUFx4_ASAP7_75t_L + PLACED ( 193536 108000 ) N ;
    - spare_007_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 193914 108000 ) N ;
    - spare_007_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 194238 108000 ) N ;
    - spare_007_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 194562 108000 ) N ;
    - spare_007_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 195102 108000 ) N ;
    - spare_007_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 195642 108000 ) N ;
    - spare_007_mux2 AO22x1_ASAP7_75t_L + PLACED ( 196290 108000 ) N ;
    - u_axi_regs.r0_reg SDFHx1_ASAP7_75t_L + PLACED ( 199962 95808 ) N ;
    - u_axi_regs.r1_reg SDFHx1_ASAP7_75t_L + PLACED ( 204282 96078 ) N ;
    - u_tap_ctrl.r0_reg SDFHx1_ASAP7_75t_L + PLACED ( 136512 113284 ) N ;
    - u_tap_ctrl.r1_reg SDFHx1_ASAP7_75t_L + PLACED ( 140832 113554 ) N ;
    - spare_008_tie TIELOx1_ASAP7_75t_L + PLACED ( 200988 95850 ) FS ;
    - spare_008_inv INVx2_ASAP7_75t_L + PLACED ( 201150 95850 ) FS ;
    - spare_008_buf BUFx4_ASAP7_75t_L + PLACED ( 201366 95850 ) FS ;
    - spare_008_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 201744 95850 ) FS ;
    - spare_008_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 202068 95850 ) FS ;
    - spare_008_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 202392 95850 ) FS ;
    - spare_008_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 202932 95850 ) FS ;
    - spare_008_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 203472 95850 ) FS ;
    - spare_008_mux2 AO22x1_ASAP7_75t_L + PLACED ( 207144 95850 ) FS ;
    - spare_009_tie TIELOx1_ASAP7_75t_L + PLACED ( 137538 113400 ) N ;
    - spare_009_inv INVx2_ASAP7_75t_L + PLACED ( 137700 113400 ) N ;
    - spare_009_buf BUFx4_ASAP7_75t_L + PLACED ( 137916 113400 ) N ;
    - spare_009_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 138294 113400 ) N ;
    - spare_009_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 138618 113400 ) N ;
    - spare_009_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 138942 113400 ) N ;
    - spare_009_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 139482 113400 ) N ;
    - spare_009_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 140022 113400 ) N ;
    - spare_009_mux2 AO22x1_ASAP7_75t_L + PLACED ( 140670 113400 ) N ;
END COMPONENTS
NETS 10 ;
    - spare_000_low ( spare_000_tie L ) ( spare_000_inv A ) ( spare_000_buf A ) ( spare_000_nand2 A ) ( spare_000_nand2 B ) ( spare_000_nor2 A ) ( spare_000_nor2 B ) ( spare_000_aoi22 A1 ) ( spare_000_aoi22 A2 ) ( spare_000_aoi22 B1 ) ( spare_000_aoi22 B2 ) ( spare_000_oai22 A1 ) ( spare_000_oai22 A2 ) ( spare_000_oai22 B1 ) ( spare_000_oai22 B2 ) ( spare_000_xor2 A ) ( spare_000_xor2 B ) ( spare_000_mux2 A1 ) ( spare_000_mux2 A2 ) ( spare_000_mux2 B1 ) ( spare_000_mux2 B2 ) + USE SIGNAL ;
    - spare_001_low ( spare_001_tie L ) ( spare_001_inv A ) ( spare_001_buf A ) ( spare_001_nand2 A ) ( spare_001_nand2 B ) ( spare_001_nor2 A ) ( spare_001_nor2 B ) ( spare_001_aoi22 A1 ) ( spare_001_aoi22 A2 ) ( spare_001_aoi22 B1 ) ( spare_001_aoi22 B2 ) ( spare_001_oai22 A1 ) ( spare_001_oai22 A2 ) ( spare_001_oai22 B1 ) ( spare_001_oai22 B2 ) ( spare_001_xor2 A ) ( spare_001_xor2 B ) ( spare_001_mux2 A1 ) ( spare_001_mux2 A2 ) ( spare_001_mux2 B1 ) ( spare_001_mux2 B2 ) + USE SIGNAL ;
    - spare_002_low ( spare_002_tie L ) ( spare_002_inv A ) ( spare_002_buf A ) ( spare_002_nand2 A ) ( spare_002_nand2 B ) ( spare_002_nor2 A ) ( spare_002_nor2 B ) ( spare_002_aoi22 A1 ) ( spare_002_aoi22 A2 ) ( spare_002_aoi22 B1 ) ( spare_002_aoi22 B2 ) ( spare_002_oai22 A1 ) ( spare_002_oai22 A2 ) ( spare_002_oai22 B1 ) ( spare_002_oai22 B2 ) ( spare_002_xor2 A ) ( spare_002_xor2 B ) ( spare_002_mux2 A1 ) ( spare_002_mux2 A2 ) ( spare_002_mux2 B1 ) ( spare_002_mux2 B2 ) + USE SIGNAL ;
    - spare_003_low ( spare_003_tie L ) ( spare_003_inv A ) ( spare_003_buf A ) ( spare_003_nand2 A ) ( spare_003_nand2 B ) ( spare_003_nor2 A ) ( spare_003_nor2 B ) ( spare_003_aoi22 A1 ) ( spare_003_aoi22 A2 ) ( spare_003_aoi22 B1 ) ( spare_003_aoi22 B2 ) ( spare_003_oai22 A1 ) ( spare_003_oai22 A2 ) ( spare_003_oai22 B1 ) ( spare_003_oai22 B2 ) ( spare_003_xor2 A ) ( spare_003_xor2 B ) ( spare_003_mux2 A1 ) ( spare_003_mux2 A2 ) ( spare_003_mux2 B1 ) ( spare_003_mux2 B2 ) + USE SIGNAL ;
    - spare_004_low ( spare_004_tie L ) ( spare_004_inv A ) ( spare_004_buf A ) ( spare_004_nand2 A ) ( spare_004_nand2 B ) ( spare_004_nor2 A ) ( spare_004_nor2 B ) ( spare_004_aoi22 A1 ) ( spare_004_aoi22 A2 ) ( spare_004_aoi22 B1 ) ( spare_004_aoi22 B2 ) ( spare_004_oai22 A1 ) ( spare_004_oai22 A2 ) ( spare_004_oai22 B1 ) ( spare_004_oai22 B2 ) ( spare_004_xor2 A ) ( spare_004_xor2 B ) ( spare_004_mux2 A1 ) ( spare_004_mux2 A2 ) ( spare_004_mux2 B1 ) ( spare_004_mux2 B2 ) + USE SIGNAL ;
    - spare_005_low ( spare_005_tie L ) ( spare_005_inv A ) ( spare_005_buf A ) ( spare_005_nand2 A ) ( spare_005_nand2 B ) ( spare_005_nor2 A ) ( spare_005_nor2 B ) ( spare_005_aoi22 A1 ) ( spare_005_aoi22 A2 ) ( spare_005_aoi22 B1 ) ( spare_005_aoi22 B2 ) ( spare_005_oai22 A1 ) ( spare_005_oai22 A2 ) ( spare_005_oai22 B1 ) ( spare_005_oai22 B2 ) ( spare_005_xor2 A ) ( spare_005_xor2 B ) ( spare_005_mux2 A1 ) ( spare_005_mux2 A2 ) ( spare_005_mux2 B1 ) ( spare_005_mux2 B2 ) + USE SIGNAL ;
    - spare_006_low ( spare_006_tie L ) ( spare_006_inv A ) ( spare_006_buf A ) ( spare_006_nand2 A ) ( spare_006_nand2 B ) ( spare_006_nor2 A ) ( spare_006_nor2 B ) ( spare_006_aoi22 A1 ) ( spare_006_aoi22 A2 ) ( spare_006_aoi22 B1 ) ( spare_006_aoi22 B2 ) ( spare_006_oai22 A1 ) ( spare_006_oai22 A2 ) ( spare_006_oai22 B1 ) ( spare_006_oai22 B2 ) ( spare_006_xor2 A ) ( spare_006_xor2 B ) ( spare_006_mux2 A1 ) ( spare_006_mux2 A2 ) ( spare_006_mux2 B1 ) ( spare_006_mux2 B2 ) + USE SIGNAL ;
    - spare_007_low ( spare_007_tie L ) ( spare_007_inv A ) ( spare_007_buf A ) ( spare_007_nand2 A ) ( spare_007_nand2 B ) ( spare_007_nor2 A ) ( spare_007_nor2 B ) ( spare_007_aoi22 A1 ) ( spare_007_aoi22 A2 ) ( spare_007_aoi22 B1 ) ( spare_007_aoi22 B2 ) ( spare_007_oai22 A1 ) ( spare_007_oai22 A2 ) ( spare_007_oai22 B1 ) ( spare_007_oai22 B2 ) ( spare_007_xor2 A ) ( spare_007_xor2 B ) ( spare_007_mux2 A1 ) ( spare_007_mux2 A2 ) ( spare_007_mux2 B1 ) ( spare_007_mux2 B2 ) + USE SIGNAL ;
    - spare_008_low ( spare_008_tie L ) ( spare_008_inv A ) ( spare_008_buf A ) ( spare_008_nand2 A ) ( spare_008_nand2 B ) ( spare_008_nor2 A ) ( spare_008_nor2 B ) ( spare_008_aoi22 A1 ) ( spare_008_aoi22 A2 ) ( spare_008_aoi22 B1 ) ( spare_008_aoi22 B2 ) ( spare_008_oai22 A1 ) ( spare_008_oai22 A2 ) ( spare_008_oai22 B1 ) ( spare_008_oai22 B2 ) ( spare_008_xor2 A ) ( spare_008_xor2 B ) ( spare_008_mux2 A1 ) ( spare_008_mux2 A2 ) ( spare_008_mux2 B1 ) ( spare_008_mux2 B2 ) + USE SIGNAL ;
    - spare_009_low ( spare_009_tie L ) ( spare_009_inv A ) ( spare_009_buf A ) ( spare_009_nand2 A ) ( spare_009_nand2 B ) ( spare_009_nor2 A ) ( spare_009_nor2 B ) ( spare_009_aoi22 A1 ) ( spare_009_aoi22 A2 ) ( spare_009_aoi22 B1 ) ( spare_009_aoi22 B2 ) ( spare_009_oai22 A1 ) ( spare_009_oai22 A2 ) ( spare_009_oai22 B1 ) ( spare_009_oai22 B2 ) ( spare_009_xor2 A ) ( spare_009_xor2 B ) ( spare_009_mux2 A1 ) ( spare_009_mux2 A2 ) ( spare_009_mux2 B1 ) ( spare_009_mux2 B2 ) + USE SIGNAL ;
END NETS
END DESIGN
