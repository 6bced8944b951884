// ---------------------------------------------------------------------------
// clock_mux.sv   Static clock select between two clocks
// ---------------------------------------------------------------------------
module clock_mux (
    input  logic clk0,
    input  logic clk1,
    input  logic select,
    output logic clk_out
);

    // The select is a static test signal, so a plain mux cell is enough.
    sg13g2_mux2_2 u_cell (
        .A0(clk0),
        .A1(clk1),
        .S (select),
        .X (clk_out)
    );

endmodule
