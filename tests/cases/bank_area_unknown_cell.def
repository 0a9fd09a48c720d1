# Bad input of the bank area report: a bank layout cut down to three cells, one of which is a cell that no LEF
# defines, as in a layout read with the wrong cell library. The report must fail.
# Run as: make bank-area AREA_DEF=tests/cases/bank_area_unknown_cell.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stq_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1870000 640000 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 3895 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_drain.walk_map\[0\]$_DFFE_PNNP_ sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) N ;
    - u_drain.walk_map\[1\]$_DFFE_PNNP_ sg13g2_sdfrbpq_9 + PLACED ( 16800 3780 ) N ;
    - _08052_ sg13g2_a21oi_1 + PLACED ( 33600 3780 ) N ;
END COMPONENTS
END DESIGN
