VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfbc_decoder ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - u_buffer.g_bank\[2\].u_bank.read_data\[6\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1000080 600060 ) N ;
END COMPONENTS
END DESIGN
