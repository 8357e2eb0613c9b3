VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cavity ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 844800 1341900 ) ;
COMPONENTS 4 ;
    - FILLER_0_103 sg13g2_fill_1 + SOURCE DIST + PLACED ( 52320 3780 ) N ;
    - _20284_ sg13g2_and2_1 + PLACED ( 435360 128520 ) FS ;
    - hold15463 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 294720 132300 ) N ;
    - hold_buffer_9 ;
END COMPONENTS
END DESIGN
