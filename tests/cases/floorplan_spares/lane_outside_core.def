VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 700 BY 1 STEP 54 0 ;
PINS 2 ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 19980 0 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 21060 0 ) N ;
END PINS
COMPONENTS 62 ;
    - spare_000_tie TIELOx1_ASAP7_75t_L + PLACED ( 8694 540 ) N ;
    - spare_000_inv INVx2_ASAP7_75t_L + PLACED ( 8856 5400 ) N ;
    - spare_000_buf BUFx4_ASAP7_75t_L + PLACED ( 9072 5400 ) N ;
    - spare_000_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 9450 5400 ) N ;
    - spare_000_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 9774 5400 ) N ;
    - spare_000_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 10098 5400 ) N ;
    - spare_000_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 10638 5400 ) N ;
    - spare_000_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 11178 5400 ) N ;
    - spare_000_mux2 AO22x1_ASAP7_75t_L + PLACED ( 11826 5400 ) N ;
    - spare_001_tie TIELOx1_ASAP7_75t_L + PLACED ( 27594 5400 ) N ;
    - spare_001_inv INVx2_ASAP7_75t_L + PLACED ( 27756 5400 ) N ;
    - spare_001_buf BUFx4_ASAP7_75t_L + PLACED ( 27972 5400 ) N ;
    - spare_001_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 28350 5400 ) N ;
    - spare_001_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 28674 5400 ) N ;
    - spare_001_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 28998 5400 ) N ;
    - spare_001_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 29538 5400 ) N ;
    - spare_001_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 30078 5400 ) N ;
    - spare_001_mux2 AO22x1_ASAP7_75t_L + PLACED ( 30726 5400 ) N ;
    - spare_002_tie TIELOx1_ASAP7_75t_L + PLACED ( 8694 14310 ) FS ;
    - spare_002_inv INVx2_ASAP7_75t_L + PLACED ( 8856 14310 ) FS ;
    - spare_002_buf BUFx4_ASAP7_75t_L + PLACED ( 9072 14310 ) FS ;
    - spare_002_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 9450 14310 ) FS ;
    - spare_002_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 9774 14310 ) FS ;
    - spare_002_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 10098 14310 ) FS ;
    - spare_002_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 10638 14310 ) FS ;
    - spare_002_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 11178 14310 ) FS ;
    - spare_002_mux2 AO22x1_ASAP7_75t_L + PLACED ( 11826 14310 ) FS ;
    - spare_003_tie TIELOx1_ASAP7_75t_L + PLACED ( 27594 14310 ) FS ;
    - spare_003_inv INVx2_ASAP7_75t_L + PLACED ( 27756 14310 ) FS ;
    - spare_003_buf BUFx4_ASAP7_75t_L + PLACED ( 27972 14310 ) FS ;
    - spare_003_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 28350 14310 ) FS ;
    - spare_003_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 28674 14310 ) FS ;
    - spare_003_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 28998 14310 ) FS ;
    - spare_003_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 29538 14310 ) FS ;
    - spare_003_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 30078 14310 ) FS ;
    - spare_003_mux2 AO22x1_ASAP7_75t_L + PLACED ( 30726 14310 ) FS ;
    - u_lms.r0_reg SDFHx1_ASAP7_75t_L + PLACED ( 4320 3240 ) N ;
    - u_lms.r1_reg SDFHx1_ASAP7_75t_L + PLACED ( 6480 3240 ) N ;
    - u_lms.r2_reg SDFHx1_ASAP7_75t_L + PLACED ( 8640 3510 ) N ;
    - u_lms.r3_reg SDFHx1_ASAP7_75t_L + PLACED ( 10800 3510 ) N ;
    - u_regs.r0_reg SDFHx1_ASAP7_75t_L + PLACED ( 27000 15120 ) N ;
    - u_regs.r1_reg SDFHx1_ASAP7_75t_L + PLACED ( 29160 15120 ) N ;
    - u_regs.r2_reg SDFHx1_ASAP7_75t_L + PLACED ( 31320 15390 ) N ;
    - u_regs.r3_reg SDFHx1_ASAP7_75t_L + PLACED ( 33480 15390 ) N ;
    - spare_004_tie TIELOx1_ASAP7_75t_L + PLACED ( 29106 15120 ) N ;
    - spare_004_inv INVx2_ASAP7_75t_L + PLACED ( 29268 15120 ) N ;
    - spare_004_buf BUFx4_ASAP7_75t_L + PLACED ( 29484 15120 ) N ;
    - spare_004_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 29862 15120 ) N ;
    - spare_004_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 30186 15120 ) N ;
    - spare_004_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 30510 15120 ) N ;
    - spare_004_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 31050 15120 ) N ;
    - spare_004_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 31590 15120 ) N ;
    - spare_004_mux2 AO22x1_ASAP7_75t_L + PLACED ( 32238 15120 ) N ;
    - spare_005_tie TIELOx1_ASAP7_75t_L + PLACED ( 6426 3240 ) N ;
    - spare_005_inv INVx2_ASAP7_75t_L + PLACED ( 6588 3240 ) N ;
    - spare_005_buf BUFx4_ASAP7_75t_L + PLACED ( 6804 3240 ) N ;
    - spare_005_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 7182 3240 ) N ;
    - spare_005_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 7506 3240 ) N ;
    - spare_005_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 7830 3240 ) N ;
    - spare_005_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 8370 3240 ) N ;
    - spare_005_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 8910 3240 ) N ;
    - spare_005_mux2 AO22x1_ASAP7_75t_L + PLACED ( 9558 3240 ) N ;
END COMPONENTS
NETS 15 ;
    - spare_000_low ( spare_000_tie L ) ( spare_000_inv A ) ( spare_000_buf A ) ( spare_000_nand2 A ) ( spare_000_nand2 B ) ( spare_000_nor2 A ) ( spare_000_nor2 B ) ( spare_000_aoi22 A1 ) ( spare_000_aoi22 A2 ) ( spare_000_aoi22 B1 ) ( spare_000_aoi22 B2 ) ( spare_000_oai22 A1 ) ( spare_000_oai22 A2 ) ( spare_000_oai22 B1 ) ( spare_000_oai22 B2 ) ( spare_000_xor2 A ) ( spare_000_xor2 B ) ( spare_000_mux2 A1 ) ( spare_000_mux2 A2 ) ( spare_000_mux2 B1 ) ( spare_000_mux2 B2 ) + USE SIGNAL ;
    - spare_001_low ( spare_001_tie L ) ( spare_001_inv A ) ( spare_001_buf A ) ( spare_001_nand2 A ) ( spare_001_nand2 B ) ( spare_001_nor2 A ) ( spare_001_nor2 B ) ( spare_001_aoi22 A1 ) ( spare_001_aoi22 A2 ) ( spare_001_aoi22 B1 ) ( spare_001_aoi22 B2 ) ( spare_001_oai22 A1 ) ( spare_001_oai22 A2 ) ( spare_001_oai22 B1 ) ( spare_001_oai22 B2 ) ( spare_001_xor2 A ) ( spare_001_xor2 B ) ( spare_001_mux2 A1 ) ( spare_001_mux2 A2 ) ( spare_001_mux2 B1 ) ( spare_001_mux2 B2 ) + USE SIGNAL ;
    - spare_002_low ( spare_002_tie L ) ( spare_002_inv A ) ( spare_002_buf A ) ( spare_002_nand2 A ) ( spare_002_nand2 B ) ( spare_002_nor2 A ) ( spare_002_nor2 B ) ( spare_002_aoi22 A1 ) ( spare_002_aoi22 A2 ) ( spare_002_aoi22 B1 ) ( spare_002_aoi22 B2 ) ( spare_002_oai22 A1 ) ( spare_002_oai22 A2 ) ( spare_002_oai22 B1 ) ( spare_002_oai22 B2 ) ( spare_002_xor2 A ) ( spare_002_xor2 B ) ( spare_002_mux2 A1 ) ( spare_002_mux2 A2 ) ( spare_002_mux2 B1 ) ( spare_002_mux2 B2 ) + USE SIGNAL ;
    - spare_003_low ( spare_003_tie L ) ( spare_003_inv A ) ( spare_003_buf A ) ( spare_003_nand2 A ) ( spare_003_nand2 B ) ( spare_003_nor2 A ) ( spare_003_nor2 B ) ( spare_003_aoi22 A1 ) ( spare_003_aoi22 A2 ) ( spare_003_aoi22 B1 ) ( spare_003_aoi22 B2 ) ( spare_003_oai22 A1 ) ( spare_003_oai22 A2 ) ( spare_003_oai22 B1 ) ( spare_003_oai22 B2 ) ( spare_003_xor2 A ) ( spare_003_xor2 B ) ( spare_003_mux2 A1 ) ( spare_003_mux2 A2 ) ( spare_003_mux2 B1 ) ( spare_003_mux2 B2 ) + USE SIGNAL ;
    - spare_004_low ( spare_004_tie L ) ( spare_004_inv A ) ( spare_004_buf A ) ( spare_004_nand2 A ) ( spare_004_nand2 B ) ( spare_004_nor2 A ) ( spare_004_nor2 B ) ( spare_004_aoi22 A1 ) ( spare_004_aoi22 A2 ) ( spare_004_aoi22 B1 ) ( spare_004_aoi22 B2 ) ( spare_004_oai22 A1 ) ( spare_004_oai22 A2 ) ( spare_004_oai22 B1 ) ( spare_004_oai22 B2 ) ( spare_004_xor2 A ) ( spare_004_xor2 B ) ( spare_004_mux2 A1 ) ( spare_004_mux2 A2 ) ( spare_004_mux2 B1 ) ( spare_004_mux2 B2 ) + USE SIGNAL ;
    - spare_005_low ( spare_005_tie L ) ( spare_005_inv A ) ( spare_005_buf A ) ( spare_005_nand2 A ) ( spare_005_nand2 B ) ( spare_005_nor2 A ) ( spare_005_nor2 B ) ( spare_005_aoi22 A1 ) ( spare_005_aoi22 A2 ) ( spare_005_aoi22 B1 ) ( spare_005_aoi22 B2 ) ( spare_005_oai22 A1 ) ( spare_005_oai22 A2 ) ( spare_005_oai22 B1 ) ( spare_005_oai22 B2 ) ( spare_005_xor2 A ) ( spare_005_xor2 B ) ( spare_005_mux2 A1 ) ( spare_005_mux2 A2 ) ( spare_005_mux2 B1 ) ( spare_005_mux2 B2 ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_lms.r0_reg SI ) + USE SIGNAL ;
    - chain_0 ( u_lms.r0_reg QN ) ( u_lms.r1_reg SI ) + USE SIGNAL ;
    - chain_1 ( u_lms.r1_reg QN ) ( u_lms.r2_reg SI ) + USE SIGNAL ;
    - chain_2 ( u_lms.r2_reg QN ) ( u_lms.r3_reg SI ) + USE SIGNAL ;
    - chain_3 ( u_lms.r3_reg QN ) ( u_regs.r0_reg SI ) + USE SIGNAL ;
    - chain_4 ( u_regs.r0_reg QN ) ( u_regs.r1_reg SI ) + USE SIGNAL ;
    - chain_5 ( u_regs.r1_reg QN ) ( u_regs.r2_reg SI ) + USE SIGNAL ;
    - chain_6 ( u_regs.r2_reg QN ) ( u_regs.r3_reg SI ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( u_regs.r3_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
