VERSION 5.8 ;
DESIGN entiat_apc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480000 160000 ) ;
COMPONENTS 9 ;
    - u_lane0 apc_lane + FIXED ( 20000 90000 ) N ;
    - u_lane1 apc_lane + FIXED ( 132000 90000 ) N ;
    - u_lane2 apc_lane + FIXED ( 244000 90000 ) N ;
    - u_lane3 apc_lane + FIXED ( 356000 90000 ) N ;
    - u_lane4 apc_lane + FIXED ( 20000 30000 ) FS ;
    - u_lane5 apc_lane + FIXED ( 132000 30000 ) FS ;
    - u_lane6 apc_lane + FIXED ( 247000 30000 ) FS ;
    - u_lane7 apc_lane + FIXED ( 359000 30000 ) FS ;
    - u_other BUFx2_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
END COMPONENTS
END DESIGN
