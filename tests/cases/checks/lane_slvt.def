VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dve_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56160 92340 ) ;
ROW ROW_0 asap7sc7p5t 17766 0 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 17766 1080 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 17766 2160 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 17766 3240 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 17766 4320 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 17766 5400 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 17766 6480 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 17766 7560 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 17766 8640 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 17766 9720 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 17766 10800 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 17766 11880 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 17766 12960 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 17766 14040 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 17766 15120 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 17766 16200 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 17766 17280 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 17766 18360 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 17766 19440 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 17766 20520 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 17766 21600 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 17766 22680 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 17766 23760 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 17766 24840 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 17766 25920 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 17766 27000 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 17766 28080 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 17766 29160 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 17766 30240 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 17766 31320 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 17766 32400 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 17766 33480 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 17766 34560 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 17766 35640 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 17766 36720 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 17766 37800 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 17766 38880 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 17766 39960 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 17766 41040 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 17766 42120 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 17766 43200 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 17766 44280 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 17766 45360 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 17766 46440 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 17766 47520 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 17766 48600 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 17766 49680 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 17766 50760 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 17766 51840 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 17766 52920 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 17766 54000 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 17766 55080 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 17766 56160 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 17766 57240 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 17766 58320 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 17766 59400 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 17766 60480 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 17766 61560 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 17766 62640 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 17766 63720 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 17766 64800 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 17766 65880 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 17766 66960 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 17766 68040 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 17766 69120 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 17766 70200 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 17766 71280 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 17766 72360 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 17766 73440 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 17766 74520 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 17766 75600 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 17766 76680 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 17766 77760 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 17766 78840 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 17766 79920 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 17766 81000 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 17766 82080 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 17766 83160 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 17766 84240 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 85320 N DO 1040 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 86400 N DO 1040 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 87480 N DO 1040 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 88560 N DO 1040 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 89640 N DO 1040 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 90720 N DO 1040 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- u_pend.u_mem fakeram_256x128 + PLACED ( 0 0 ) FN ;
- u_hist.u_mem fakeram_256x128 + PLACED ( 39440 0 ) N ;
- f0 SDFHx1_ASAP7_75t_SL + PLACED ( 20000 40500 ) N ;
- f1 SDFHx1_ASAP7_75t_SL + PLACED ( 22160 40500 ) N ;
- f2 SDFHx1_ASAP7_75t_SL + PLACED ( 24320 40500 ) N ;
- f3 SDFHx1_ASAP7_75t_L + PLACED ( 26480 40500 ) N ;
- u_clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 27000 43200 ) N ;
END COMPONENTS
PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 20000 92340 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 20960 92340 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 21920 92340 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 22880 92340 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 23840 92340 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 24800 92340 ) N ;
END PINS
NETS 9 ;
- scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) ;
- clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( u_clock_buffer A ) ;
- scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ( f3 SE ) ;
- f0_q ( f0 QN ) ( f1 SI ) ;
- scan_out[0] ( f1 QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( f2 SI ) ;
- clk_buffered ( u_clock_buffer Y ) ( f2 CLK ) ( f3 CLK ) ;
- f2_q ( f2 QN ) ( f3 SI ) ;
- scan_out[1] ( f3 QN ) ( PIN scan_out[1] ) ;
END NETS
END DESIGN
