VERSION 5.8 ;
DESIGN isq ;
COMPONENTS 4 ;
    - _000001_ AND2x2_ASAP7_75t_R + PLACED ( 100 200 ) N ;
    - _000002_ INVx1_ASAP7_75t_R + PLACED ( 300 200 ) N ;
    - u_a.q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 500 200 ) N ;
    - FILLER_0_10 DECAPx10_ASAP7_75t_L + PLACED ( 700 200 ) N ;
END COMPONENTS
END DESIGN
