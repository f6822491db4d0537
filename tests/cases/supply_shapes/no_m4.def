VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 6 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
    - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
    - via6_7_332_288_4_4_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 33 11  + ROWCOL 4 4  ;
    - via7_8_544_2000_26_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 9  + ROWCOL 26 7  ;
    - via8_9_2000_2000_17_18_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 68 11 20  + ROWCOL 17 18  ;
END VIAS
COMPONENTS 1 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1000 270 ) N ;
END COMPONENTS
SPECIALNETS 3 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 20000 270 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 20000 270 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 1000 270 ) VIA12
      NEW M2 0 + SHAPE STRIPE ( 1000 270 ) VIA23_1_3_36_36
      NEW M3 36 + SHAPE DRCFILL ( 1000 100 ) ( 1000 500 )
      NEW M3 0 + SHAPE STRIPE ( 1000 270 ) VIA34
      NEW M4 0 + SHAPE STRIPE ( 1000 270 ) VIA45
      NEW M5 120 + SHAPE STRIPE ( 1000 100 ) ( 1000 19000 )
      NEW M5 120 + SHAPE STRIPE ( 2000 100 ) ( 2000 3000 ) via5_6_120_288_1_2_58_322 ( 2500 * )
      NEW M6 288 + SHAPE STRIPE ( 500 5000 ) ( 19500 5000 )
      NEW M6 288 + SHAPE STRIPE ( 500 15000 ) ( 19500 15000 )
      NEW M5 0 + SHAPE STRIPE ( 1000 5000 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 1000 15000 ) via5_6_120_288_1_2_58_322
      NEW M6 0 + SHAPE STRIPE ( 4000 5000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 12000 15000 ) via6_7_544_288_4_7_78_78
      NEW M7 544 + SHAPE STRIPE ( 4000 500 ) ( 4000 19500 )
      NEW M7 544 + SHAPE STRIPE ( 12000 500 ) ( 12000 19500 )
      NEW M7 0 + SHAPE STRIPE ( 4000 10000 ) via7_8_544_2000_26_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 12000 10000 ) via7_8_544_2000_26_7_78_78
      NEW M8 2000 + SHAPE STRIPE ( 500 10000 ) ( 19500 10000 )
      NEW M8 0 + SHAPE STRIPE ( 6000 10000 ) via8_9_2000_2000_17_18_114_114
      NEW M9 2000 + SHAPE STRIPE ( 6000 500 ) ( 6000 19500 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1350 ) ( 20000 1350 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 1350 ) ( 20000 1350 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 1500 1350 ) VIA12
      NEW M2 0 + SHAPE STRIPE ( 1500 1350 ) VIA23_1_3_36_36
      NEW M3 36 + SHAPE DRCFILL ( 1500 1200 ) ( 1500 1600 )
      NEW M5 120 + SHAPE STRIPE ( 1500 100 ) ( 1500 19000 )
      NEW M6 288 + SHAPE STRIPE ( 500 6000 ) ( 19500 6000 )
      NEW M5 0 + SHAPE STRIPE ( 1500 6000 ) via5_6_120_288_1_2_58_322
      NEW M6 0 + SHAPE STRIPE ( 8000 6000 ) via6_7_332_288_4_4_78_78
      NEW M7 332 + SHAPE STRIPE ( 8000 500 ) ( 8000 19500 )
      NEW M7 0 + SHAPE STRIPE ( 8000 13000 ) via7_8_544_2000_26_7_78_78
      NEW M8 2000 + SHAPE STRIPE ( 500 13000 ) ( 19500 13000 )
      NEW M8 0 + SHAPE STRIPE ( 14000 13000 ) via8_9_2000_2000_17_18_114_114
      NEW M9 2000 + SHAPE STRIPE ( 14000 500 ) ( 14000 19500 ) ;
    - VBIAS ( * VBIAS ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 16000 500 ) ( 16000 19500 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
