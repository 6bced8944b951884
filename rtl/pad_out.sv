// ---------------------------------------------------------------------------
// pad_out.sv   Output pad wrapper, 16 mA driver
// ---------------------------------------------------------------------------
module pad_out (
    input  wire c2p,
    output wire pad
);

    // Supply pins are joined by the pad ring abutment.
    // verilator lint_off PINMISSING
    sg13g2_IOPadOut16mA u_cell (
        .pad  (pad),
        .c2p  (c2p)
    );
    // verilator lint_on PINMISSING

endmodule
