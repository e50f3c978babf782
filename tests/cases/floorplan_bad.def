VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cabac_enh ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 27000 ) ;
ROW ROW_0 asap7sc7p5t 540 1080 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 1350 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1620 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1890 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 2160 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 2430 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2700 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2970 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 3240 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 3510 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3780 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 4050 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 4320 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4590 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4860 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 5130 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 5400 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5670 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5940 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 6210 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 6480 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6750 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 7020 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 7290 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7560 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 540 7830 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 540 8100 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 540 8370 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 540 8640 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 540 8910 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 540 9180 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 540 9450 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 540 9720 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 540 9990 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 540 10260 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 540 10530 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 540 10800 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 540 11070 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 540 11340 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 540 11610 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 540 11880 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 540 12150 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 540 12420 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 540 12690 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 540 12960 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 540 13230 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 540 13500 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 540 13770 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 540 14040 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 540 14310 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 540 14580 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 540 14850 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 540 15120 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 540 15390 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 540 15660 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 540 15930 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 540 16200 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 540 16470 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 540 16740 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 540 17010 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 540 17280 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 540 17550 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 540 17820 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 540 18090 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 540 18360 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 540 18630 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 540 18900 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 540 19170 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 540 19440 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 540 19710 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 540 19980 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 540 20250 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 540 20520 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 540 20790 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 540 21060 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 540 21330 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 540 21600 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 540 21870 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 540 22140 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 540 22410 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 540 22680 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 540 22950 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 540 23220 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 540 23490 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 540 23760 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 540 24030 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 540 24300 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 540 24570 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 540 24840 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 540 25110 FS DO 777 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 540 25380 N DO 777 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 540 25650 FS DO 777 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_ctx_ram_2 fakeregfile_128x64 + PLACED ( 1080 1080 ) E ;
    - u_ctx_ram_3 fakeregfile_128x64 + PLACED ( 1080 17560 ) E ;
    - chain_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 37260 10800 ) N ;
    - chain_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 38610 10800 ) N ;
    - chain_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 39960 10800 ) N ;
    - chain_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 41310 10800 ) N ;
    - chain_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 37260 11070 ) FS ;
    - chain_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 38610 11070 ) FS ;
    - chain_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 39960 11070 ) FS ;
    - chain_flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 41310 11070 ) FS ;
    - chain_flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 37260 11340 ) N ;
    - chain_flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 38610 11340 ) N ;
    - chain_flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 39960 11340 ) N ;
    - chain_flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 41310 11340 ) N ;
END COMPONENTS
PINS 16 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -72 ) ( 12 72 ) + PLACED ( 4000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -72 ) ( 12 72 ) + PLACED ( 5440 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -72 ) ( 12 72 ) + PLACED ( 6880 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -72 ) ( 12 72 ) + PLACED ( 8320 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -72 ) ( 12 72 ) + PLACED ( 9760 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -72 ) ( 12 72 ) + PLACED ( 11200 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -72 ) ( 12 72 ) + PLACED ( 12640 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -72 ) ( 12 72 ) + PLACED ( 14080 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -72 ) ( 12 72 ) + PLACED ( 15520 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -72 ) ( 12 72 ) + PLACED ( 16960 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -72 ) ( 12 72 ) + PLACED ( 21280 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -72 ) ( 12 72 ) + PLACED ( 22720 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -72 ) ( 12 72 ) + PLACED ( 24160 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -72 ) ( 12 72 ) + PLACED ( 25600 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -72 ) ( 12 72 ) + PLACED ( 27040 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -72 -12 ) ( 72 12 ) + PLACED ( 43200 13500 ) W ;
END PINS
NETS 22 ;
    - core_clk ( PIN core_clk ) ( chain_flop_0 CLK ) ( chain_flop_1 CLK ) ( chain_flop_2 CLK ) ( chain_flop_3 CLK ) ( chain_flop_4 CLK ) ( chain_flop_5 CLK ) ( chain_flop_6 CLK ) ( chain_flop_7 CLK ) ( chain_flop_8 CLK ) ( chain_flop_9 CLK ) ( chain_flop_10 CLK ) ( chain_flop_11 CLK ) ( u_ctx_ram_2 rclk ) ( u_ctx_ram_2 wclk ) ( u_ctx_ram_3 rclk ) ( u_ctx_ram_3 wclk ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( chain_flop_0 D ) ( chain_flop_1 D ) ( chain_flop_2 D ) ( chain_flop_3 D ) ( chain_flop_4 D ) ( chain_flop_5 D ) ( chain_flop_6 D ) ( chain_flop_7 D ) ( chain_flop_8 D ) ( chain_flop_9 D ) ( chain_flop_10 D ) ( chain_flop_11 D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_flop_0 SE ) ( chain_flop_1 SE ) ( chain_flop_2 SE ) ( chain_flop_3 SE ) ( chain_flop_4 SE ) ( chain_flop_5 SE ) ( chain_flop_6 SE ) ( chain_flop_7 SE ) ( chain_flop_8 SE ) ( chain_flop_9 SE ) ( chain_flop_10 SE ) ( chain_flop_11 SE ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop_0 SI ) + USE SIGNAL ;
    - chain_0_link ( chain_flop_0 QN ) ( chain_flop_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( chain_flop_1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_flop_2 SI ) + USE SIGNAL ;
    - chain_1_link ( chain_flop_2 QN ) ( chain_flop_3 SI ) + USE SIGNAL ;
    - scan_out[1] ( chain_flop_3 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_flop_4 SI ) + USE SIGNAL ;
    - chain_2_link ( chain_flop_4 QN ) ( chain_flop_5 SI ) + USE SIGNAL ;
    - scan_out[2] ( chain_flop_5 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain_flop_6 SI ) + USE SIGNAL ;
    - chain_3_link ( chain_flop_6 QN ) ( chain_flop_7 SI ) + USE SIGNAL ;
    - scan_out[3] ( chain_flop_7 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain_flop_8 SI ) + USE SIGNAL ;
    - chain_4_link ( chain_flop_8 QN ) ( chain_flop_9 SI ) + USE SIGNAL ;
    - scan_out[4] ( chain_flop_9 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain_flop_10 SI ) + USE SIGNAL ;
    - chain_5_link ( chain_flop_10 QN ) ( chain_flop_11 SI ) + USE SIGNAL ;
    - scan_out[5] ( chain_flop_11 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
END NETS
END DESIGN
