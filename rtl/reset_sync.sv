// ---------------------------------------------------------------------------
// reset_sync.sv   Reset synchronizer with test-mode bypass
// ---------------------------------------------------------------------------
module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic synced;

    sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
        .clk  (clk),
        .rst_n(rst_n_in),
        .d    (1'b1),
        .q    (synced)
    );

    // Scan needs the reset straight from its pin.
    test_mux u_bypass (
        .functional (synced),
        .test       (rst_n_in),
        .test_mode  (test_mode),
        .out        (rst_n_out)
    );

endmodule
