// ---------------------------------------------------------------------------
// sram_bank.sv   Four 512x64 macros behind one 11-bit address
// ---------------------------------------------------------------------------
module sram_bank (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         men,
    input  logic         wen,
    input  logic         ren,
    input  logic [10:0]  addr,
    input  logic [63:0]  din,
    output logic [63:0]  rdata,

    input  logic [3:0]   bist_en,
    input  logic [3:0]   bist_men,
    input  logic         bist_wen,
    input  logic         bist_ren,
    input  logic [8:0]   bist_addr,
    input  logic [63:0]  bist_din,
    output logic [255:0] macro_rdata
);

    logic [1:0] select;
    logic       read_pending;
    logic [1:0] pending_macro;
    logic [1:0] last_macro;

    assign select = addr[10:9];

    // Macros
    for (genvar i = 0; i < 4; i++) begin : g_macro
        sram_macro #(.WORDS(512)) u_sram (
            .clk      (clk),
            .rst_n    (rst_n),
            .scan_en  (scan_en),
            .men      (men && (select == i)),
            .wen      (wen),
            .ren      (ren),
            .addr     (addr[8:0]),
            .din      (din),
            .rdata    (macro_rdata[64*i +: 64]),
            .bist_en  (bist_en[i]),
            .bist_men (bist_men[i]),
            .bist_wen (bist_wen),
            .bist_ren (bist_ren),
            .bist_addr(bist_addr),
            .bist_din (bist_din)
        );
    end

    // Read data select
    // The macro index follows the read through the same two edges as the
    // data, so the select switches exactly when the new word appears.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending  <= 1'b0;
            pending_macro <= 2'd0;
            last_macro    <= 2'd0;
        end else begin
            read_pending <= men && ren && !wen;
            if (men && ren && !wen) begin
                pending_macro <= select;
            end
            if (read_pending) begin
                last_macro <= pending_macro;
            end
        end
    end

    assign rdata = macro_rdata[64*last_macro +: 64];

endmodule
