VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN isq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 183060 122040 ) ;
ROW ROW_0 asap7sc7p5t 1620 1080 N DO 3330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1620 1350 FS DO 3330 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_front.u_checkpoints.bank_0.u_macro fakeram_32x46 + FIXED ( 19620 50000 ) FN ;
- u_logic.small_0 INVx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 4000 + SHAPE STRIPE ( 1620 20000 ) ( 181440 * ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
