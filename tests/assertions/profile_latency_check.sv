// ---------------------------------------------------------------------------
// profile_latency_check.sv   Profile read to lane input latency check
// ---------------------------------------------------------------------------
module profile_latency_check #(
    parameter int LANES = 8
) (
    input logic        clk,
    input logic        rst_n,
    input logic        abort,
    input logic        prof_ren,
    input logic [31:0] prof_rdata
);

    // -----------------------------------------------------------------------
    // Lane input registers
    // -----------------------------------------------------------------------
    logic [LANES-1:0][31:0] lane_point;

    for (genvar j = 0; j < LANES; j++) begin : g_tap
        assign lane_point[j] = fermat_search.g_lane[j].u_lane.input_point;
    end

    // -----------------------------------------------------------------------
    // Read tracking
    // -----------------------------------------------------------------------
    // A read issued in cycle t is performed at edge 0, its word is on
    // prof_rdata after edge 1 and must be in every lane input register after
    // edge 3. The block samples before each edge, so the word is taken at
    // edge 2 and compared at edge 4. An abort drops the reads in flight.
    logic        performed;
    logic        word_due;
    logic        word_taken;
    logic        compare_due;
    logic [31:0] word;
    logic [31:0] compare_word;
    longint      reads_checked;
    longint      mismatches;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            performed   <= 1'b0;
            word_due    <= 1'b0;
            word_taken  <= 1'b0;
            compare_due <= 1'b0;
        end else begin
            if (compare_due && !abort) begin
                reads_checked++;
                for (int j = 0; j < LANES; j++) begin
                    if (lane_point[j] !== compare_word) begin
                        mismatches++;
                        $error("profile latency: lane %0d input %h, expected %h three edges after its read",
                               j, lane_point[j], compare_word);
                    end
                end
            end
            performed    <= prof_ren && !abort;
            word_due     <= performed && !abort;
            word_taken   <= word_due && !abort;
            word         <= prof_rdata;
            compare_due  <= word_taken && !abort;
            compare_word <= word;
        end
    end

    final begin
        $display("profile latency: %0d reads checked in %0d lanes, %0d mismatches", reads_checked, LANES,
                 mismatches);
    end

endmodule

bind fermat_search profile_latency_check #(
    .LANES(LANES)
) u_profile_latency_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .abort     (abort),
    .prof_ren  (prof_ren),
    .prof_rdata(prof_rdata)
);
