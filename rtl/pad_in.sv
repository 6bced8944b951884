// ---------------------------------------------------------------------------
// pad_in.sv   Input pad wrapper
// ---------------------------------------------------------------------------
module pad_in (
    input  wire pad,
    output wire p2c
);

    wire pad_net;

    // The kit cell declares its pad pin inout, which a simulator refuses on a
    // module input, so the input drives it through a net of its own.
    assign pad_net = pad;

    // Supply pins are joined by the pad ring abutment.
    // verilator lint_off PINMISSING
    sg13g2_IOPadIn u_cell (
        .pad  (pad_net),
        .p2c  (p2c)
    );
    // verilator lint_on PINMISSING

endmodule
