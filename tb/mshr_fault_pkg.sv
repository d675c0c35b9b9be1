package mshr_fault_pkg;

    // instance path of the macro model that carries a planted fault, empty for none
    string fault_macro = "";

    // stuck-at-one data bit of that macro, -1 for none
    int fault_bit = 0;

    // stuck-on byte write enable of that macro, -1 for none
    int fault_byte_enable = -1;

    // instance path of a macro whose row alias_row also writes row alias_row ^ 1, empty for none
    string alias_macro = "";
    int alias_row = -1;

endpackage
