// ---------------------------------------------------------------------------
// test_mux.sv   Test-mode select kept as one kit cell
// ---------------------------------------------------------------------------
module test_mux (
    input  logic functional,
    input  logic test,
    input  logic test_mode,
    output logic out
);

    // A kit cell keeps the select in the netlist, so case analysis on
    // test_mode cuts the test path in every functional timing and crossing
    // check, and scan stitching can reach a tied-off A1 pin.
    sg13g2_mux2_1 u_cell (
        .A0(functional),
        .A1(test),
        .S (test_mode),
        .X (out)
    );

endmodule
