VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crewel_scu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 669384 213840 ) ;
COMPONENTS 10 ;
    - u_part0 scu_partition + FIXED ( 1104 127200 ) N ;
    - u_part1 scu_partition + FIXED ( 172016 127200 ) N ;
    - u_part2 scu_partition + FIXED ( 340736 127200 ) N ;
    - u_part3 scu_partition + FIXED ( 509408 127200 ) N ;
    - u_part4 scu_partition + FIXED ( 1104 5442 ) FS ;
    - u_part5 scu_partition + FIXED ( 169776 5442 ) FS ;
    - u_part6 scu_partition + FIXED ( 338496 5442 ) FS ;
    - u_part7 scu_partition + FIXED ( 507168 5442 ) FS ;
    - u_tvmon tv_monitor + FIXED ( 213048 94992 ) N + HALO 4000 4000 4000 4000 ;
    - u_ring_node.control_reg SDFHx1_ASAP7_75t_L + PLACED ( 60000 110000 ) N ;
END COMPONENTS
END DESIGN
