VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ring ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 19 ;
    - u_pad_a pad_in + FIXED ( 140000 550000 ) FW ;
    - u_pad_vdd_2 pad_vdd + FIXED ( 140000 370000 ) FW ;
    - u_pad_b pad_out + FIXED ( 370000 140000 ) N ;
    - u_pad_vss_4 pad_vss + FIXED ( 550000 140000 ) N ;
    - u_pad_c pad_in + FIXED ( 680000 370000 ) W ;
    - u_pad_d pad_in + FIXED ( 680000 550000 ) W ;
    - u_pad_vdd_7 pad_vdd + FIXED ( 550000 680000 ) FS ;
    - u_pad_e pad_in + FIXED ( 370000 680000 ) FS ;
    - IO_BOND_u_pad_a bond_70 + FIXED ( 70000 555000 ) FW ;
    - IO_BOND_u_pad_vdd_2 bond_70 + FIXED ( 70000 375000 ) FW ;
    - IO_BOND_u_pad_b bond_70 + FIXED ( 375000 70000 ) N ;
    - IO_BOND_u_pad_vss_4 bond_70 + FIXED ( 555000 70000 ) N ;
    - IO_BOND_u_pad_c bond_70 + FIXED ( 860000 375000 ) W ;
    - IO_BOND_u_pad_d bond_70 + FIXED ( 860000 555000 ) W ;
    - IO_BOND_u_pad_vdd_7 bond_70 + FIXED ( 555000 860000 ) FS ;
    - IO_BOND_u_pad_e bond_70 + FIXED ( 375000 860000 ) FS ;
    - IO_CORNER_SOUTH_WEST corner + FIXED ( 140000 140000 ) N ;
    - IO_CORNER_NORTH_EAST corner + FIXED ( 680000 680000 ) S ;
    - u_core/buffer buf
      + SOURCE TIMING + PLACED ( 400000 400000 ) N ;
END COMPONENTS
END DESIGN
