// ---------------------------------------------------------------------------
// sram_macro.sv   Single-port SRAM macro with read register and BIST port
// ---------------------------------------------------------------------------
module sram_macro #(
    parameter  int WORDS = 512,
    localparam int WIDTH = (WORDS == 512) ? 64 : 32
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    input  logic                     men,
    input  logic                     wen,
    input  logic                     ren,
    input  logic [$clog2(WORDS)-1:0] addr,
    input  logic [WIDTH-1:0]         din,
    output logic [WIDTH-1:0]         rdata,

    input  logic                     bist_en,
    input  logic                     bist_men,
    input  logic                     bist_wen,
    input  logic                     bist_ren,
    input  logic [$clog2(WORDS)-1:0] bist_addr,
    input  logic [WIDTH-1:0]         bist_din
);

    logic [WIDTH-1:0] macro_dout;
    logic             read_issued;
    logic             read_clk;

    // Macro
    // A_CLK and A_BIST_CLK share one net so that the BIST clock has no skew of
    // its own against the functional read path.
    if (WORDS == 512) begin : g_512x64
        RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
            .A_CLK      (clk),
            .A_MEN      (men),
            .A_WEN      (wen),
            .A_REN      (ren),
            .A_ADDR     (addr),
            .A_DIN      (din),
            .A_DLY      (1'b1),
            .A_DOUT     (macro_dout),
            .A_BM       ({WIDTH{1'b1}}),
            .A_BIST_CLK (clk),
            .A_BIST_EN  (bist_en),
            .A_BIST_MEN (bist_men),
            .A_BIST_WEN (bist_wen),
            .A_BIST_REN (bist_ren),
            .A_BIST_ADDR(bist_addr),
            .A_BIST_DIN (bist_din),
            .A_BIST_BM  ({WIDTH{1'b1}})
        );
    end else begin : g_256x32
        RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
            .A_CLK      (clk),
            .A_MEN      (men),
            .A_WEN      (wen),
            .A_REN      (ren),
            .A_ADDR     (addr),
            .A_DIN      (din),
            .A_DLY      (1'b1),
            .A_DOUT     (macro_dout),
            .A_BM       ({WIDTH{1'b1}}),
            .A_BIST_CLK (clk),
            .A_BIST_EN  (bist_en),
            .A_BIST_MEN (bist_men),
            .A_BIST_WEN (bist_wen),
            .A_BIST_REN (bist_ren),
            .A_BIST_ADDR(bist_addr),
            .A_BIST_DIN (bist_din),
            .A_BIST_BM  ({WIDTH{1'b1}})
        );
    end

    // Read register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
        end else if (bist_en) begin
            read_issued <= bist_men && bist_ren && !bist_wen;
        end else begin
            read_issued <= men && ren && !wen;
        end
    end

    clock_gate u_read_clock_gate (
        .clk        (clk),
        .enable     (read_issued),
        .test_enable(scan_en),
        .gclk       (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= '0;
        end else begin
            rdata <= macro_dout;
        end
    end

endmodule
