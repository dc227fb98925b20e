VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN apc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 153090 110700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2800 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_ingress.bank_a0 fakeram_256x64 + FIXED ( 6048 1104 ) FN ;
    - u_ingress.bank_a1 fakeram_256x64 + FIXED ( 32768 1104 ) N ;
    - u_ingress.bank_b0 fakeram_256x64 + FIXED ( 54432 1104 ) FN ;
    - u_ingress.bank_b1 fakeram_256x64 + FIXED ( 81152 1104 ) FS ;
    - u_power.p0 fakeram_256x64 + FIXED ( 103248 1104 ) FN ;
    - u_power.p1 fakeram_256x64 + FIXED ( 129968 20000 ) N ;
    - u_solver.acc_q0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 80000 ) N ;
    - u_solver.acc_q1 SDFHx1_ASAP7_75t_R + PLACED ( 62000 80000 ) N ;
    - u_ingress.read_buffer BUFx2_ASAP7_75t_R + PLACED ( 23000 10000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -72000 -144 ) ( 72000 144 ) + FIXED ( 76545 5913 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -72000 -144 ) ( 72000 144 ) + FIXED ( 76545 8613 ) N ;
    - beam_valid + NET beam_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 70000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -72 ) ( 12 0 ) + PLACED ( 60012 110700 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -72 ) ( 12 0 ) + PLACED ( 62028 110700 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 5913 ) ( 152010 5913 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 8613 ) ( 152010 8613 ) ;
END SPECIALNETS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_solver.acc_q0 SI ) + USE SIGNAL ;
    - acc_q0_n ( u_solver.acc_q0 QN ) ( u_solver.acc_q1 SI ) + USE SIGNAL ;
    - acc_q1_n ( u_solver.acc_q1 QN ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
