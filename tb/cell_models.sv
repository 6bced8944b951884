// ---------------------------------------------------------------------------
// cell_models.sv   Functional kit cell models for the Verilator build
// ---------------------------------------------------------------------------
// The kit models take their data through the delayed nets of timing checks,
// which Verilator leaves undriven for $recrem, so the testbench build uses
// these functional equivalents of the cells that the RTL instantiates.
`timescale 1ns/1ps

module sg13g2_dlhrq_1 (
    output logic Q,
    input  logic D,
    input  logic GATE,
    input  logic RESET_B
);

    always_latch begin
        if (!RESET_B) Q = 1'b0;
        else if (GATE) Q = D;
    end

endmodule

module sg13g2_mux2_1 (
    output logic X,
    input  logic A0,
    input  logic A1,
    input  logic S
);

    assign X = S ? A1 : A0;

endmodule

module sg13g2_mux2_2 (
    output logic X,
    input  logic A0,
    input  logic A1,
    input  logic S
);

    assign X = S ? A1 : A0;

endmodule

module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    logic enable;

    always_latch begin
        if (!CLK) enable = GATE || SCE;
    end

    assign GCLK = CLK && enable;

endmodule
