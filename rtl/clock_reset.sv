// ---------------------------------------------------------------------------
// clock_reset.sv   Clock selection, law clock divider and reset synchronizers
// ---------------------------------------------------------------------------
module clock_reset (
    input  logic core_clk_pad,
    input  logic echo_clk_pad,
    input  logic spi_clk_pad,
    input  logic rst_n_pad,
    input  logic test_mode,

    output logic clk_core,
    output logic clk_echo,
    output logic clk_spi,
    output logic clk_law,

    output logic rst_core_n,
    output logic rst_echo_n,
    output logic rst_law_n,

    output logic div_phase,
    output logic law_clk_out
);

    logic law_div_q;

    assign clk_core = core_clk_pad;

    // Core reset
    reset_sync u_core_rst_sync (
        .clk      (core_clk_pad),
        .rst_n_in (rst_n_pad),
        .test_mode(test_mode),
        .rst_n_out(rst_core_n)
    );

    // Law clock divider
    always_ff @(posedge core_clk_pad or negedge rst_core_n) begin
        if (!rst_core_n) begin
            law_div_q <= 1'b0;
        end else begin
            law_div_q <= !law_div_q;
        end
    end

    assign div_phase = law_div_q;

    // Test clock selection
    clock_mux u_echo_clk_mux (
        .clk0   (echo_clk_pad),
        .clk1   (core_clk_pad),
        .select (test_mode),
        .clk_out(clk_echo)
    );

    clock_mux u_spi_clk_mux (
        .clk0   (spi_clk_pad),
        .clk1   (core_clk_pad),
        .select (test_mode),
        .clk_out(clk_spi)
    );

    clock_mux u_law_clk_mux (
        .clk0   (law_div_q),
        .clk1   (core_clk_pad),
        .select (test_mode),
        .clk_out(clk_law)
    );

    // The forwarded clock is the law domain root itself, so the port
    // registers and the law_clk pad see the same edge.
    assign law_clk_out = clk_law;

    // Domain resets
    reset_sync u_echo_rst_sync (
        .clk      (clk_echo),
        .rst_n_in (rst_n_pad),
        .test_mode(test_mode),
        .rst_n_out(rst_echo_n)
    );

    reset_sync u_law_rst_sync (
        .clk      (clk_law),
        .rst_n_in (rst_n_pad),
        .test_mode(test_mode),
        .rst_n_out(rst_law_n)
    );

endmodule
