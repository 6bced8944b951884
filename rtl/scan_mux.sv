// ---------------------------------------------------------------------------
// scan_mux.sv   Test-mode select of a scan output onto a port
// ---------------------------------------------------------------------------
module scan_mux (
    input  logic functional,
    input  logic scan,
    input  logic test_mode,
    output logic out
);

    // A kit cell keeps the select in the netlist while the chain end is still
    // tied off, so scan stitching can connect the chain to its A1 pin.
    sg13g2_mux2_1 u_cell (
        .A0(functional),
        .A1(scan),
        .S (test_mode),
        .X (out)
    );

endmodule
