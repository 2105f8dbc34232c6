# Bad input for the SLVT share check: a design with rows and one macro but no standard cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN line_scheduler ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 54000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_table fakeram_256x64 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
