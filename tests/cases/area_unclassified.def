VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cavity ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 844800 1341900 ) ;
COMPONENTS 5 ;
    - FILLER_0_103 sg13g2_fill_1 + SOURCE DIST + PLACED ( 52320 3780 ) N ;
    - _20284_ sg13g2_and2_1 + PLACED ( 435360 128520 ) FS ;
    - hold15463 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 294720 132300 ) N ;
    - load_slew13094 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 455040 926100 ) N ;
    - spare_buffer_7 sg13g2_buf_2 + PLACED ( 455520 926100 ) N ;
END COMPONENTS
END DESIGN
