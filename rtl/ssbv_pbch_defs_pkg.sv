// Read tags and shared arithmetic of the PBCH unit
package ssbv_pbch_defs_pkg;

    localparam logic [2:0] TAG_NONE = 3'd0;
    localparam logic [2:0] TAG_DMRS = 3'd1;
    localparam logic [2:0] TAG_CHEST_FIRST = 3'd2;
    localparam logic [2:0] TAG_CHEST_THIRD = 3'd3;
    localparam logic [2:0] TAG_PRIME = 3'd4;
    localparam logic [2:0] TAG_COLUMN = 3'd5;
    localparam logic [2:0] TAG_WORD = 3'd6;
    localparam logic [2:0] TAG_OLD = 3'd7;

    // y conj(r) for r = (1 - 2 c0) + j (1 - 2 c1) takes its real part from
    // s = yI + yQ when c0 = c1 and from d = yI - yQ otherwise, negated when c0
    // is set, and its imaginary part from the other one, negated when c1 is clear
    function automatic logic conj_real_from_sum(input logic [1:0] c);
        return c[0] == c[1];
    endfunction

    function automatic logic conj_real_negated(input logic c0);
        return c0;
    endfunction

    function automatic logic conj_imag_negated(input logic c1);
        return !c1;
    endfunction

endpackage
