VERSION 5.8 ;
DESIGN isq ;
COMPONENTS 5 ;
    - _000001_ AND2x2_ASAP7_75t_R + PLACED ( 100 200 ) N ;
    - u_a.q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 500 200 ) N ;
    - u_a.r$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 900 200 ) N ;
    - eco1__000003_ NOR2x1_ASAP7_75t_R + PLACED ( 300 200 ) N ;
    - FILLER_0_12 DECAPx4_ASAP7_75t_L + PLACED ( 700 200 ) N ;
END COMPONENTS
END DESIGN
