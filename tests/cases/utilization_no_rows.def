# Bad input for the utilization check: a placed design whose rows are missing
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN line_scheduler ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 54000 ) ;
COMPONENTS 3 ;
    - u_table fakeram_256x64 + FIXED ( 10000 10000 ) N ;
    - u_buffer BUFx4_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_inverter INVx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
END COMPONENTS
END DESIGN
