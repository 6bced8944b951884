// ---------------------------------------------------------------------------
// law_convert.sv   Minima buffer, reference and law bank delay words
// ---------------------------------------------------------------------------
module law_convert #(
    parameter int LANES = 8
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic                    start,
    input  logic                    abort,
    input  logic [23:0]             delay_scale,
    output logic                    finish,
    output logic                    done,

    // Lane results
    input  logic [LANES-1:0]        result_valid,
    input  logic [LANES-1:0][5:0]   result_element,
    input  logic [LANES-1:0][18:0]  result_minimum,

    // Law bank write port
    output logic                    law_wen,
    output logic [10:0]             law_addr,
    output logic [63:0]             law_din,
    input  logic                    law_stall
);

    localparam int PASSES    = (64 + LANES - 1) / LANES;
    localparam int LAST_BASE = (PASSES - 1) * LANES;

    // -----------------------------------------------------------------------
    // Minima buffer
    // -----------------------------------------------------------------------
    // Element e only ever comes from lane e mod LANES, so each entry has a
    // single source and no write port multiplexer.
    // Every entry is written on a gated clock of its own, which Verilator
    // reports as several drivers of one array.
    /* verilator lint_off MULTIDRIVEN */
    logic [18:0] minima [0:63];
    /* verilator lint_on MULTIDRIVEN */

    // The entry gates take the core clock, not the search's gated clock, so
    // that no gate stands in series with another in the clock tree.
    for (genvar e = 0; e < 64; e++) begin : g_entry
        localparam int SOURCE = e % LANES;

        logic entry_enable;
        logic entry_clk;

        assign entry_enable = result_valid[SOURCE] && result_element[SOURCE] == 6'(e);

        clock_gate u_clock_gate (
            .clk        (clk),
            .enable     (entry_enable),
            .test_enable(scan_en),
            .gclk       (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                minima[e] <= '0;
            end else begin
                minima[e] <= result_minimum[SOURCE];
            end
        end
    end

    // Lane 0 always holds a valid element, and its element in the last pass
    // of a law is LAST_BASE, so that result marks the end of the law.
    logic law_complete;

    assign law_complete = result_valid[0] && result_element[0] == 6'(LAST_BASE);

    // -----------------------------------------------------------------------
    // Step sequencer
    // -----------------------------------------------------------------------
    // Steps 0 to 63 find the reference, steps 64 to 127 convert entry
    // step-64. The whole conversion pipeline holds while a write is stalled.
    logic        advance;
    logic        converting;
    logic [6:0]  step;
    logic [18:0] entry;
    logic [18:0] reference;
    logic [23:0] delay_scale_frame;
    logic [6:0]  law;

    assign advance = !(law_wen && law_stall);
    assign entry   = minima[step[5:0]];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            converting <= 1'b0;
            step       <= '0;
        end else if (abort || start) begin
            converting <= 1'b0;
            step       <= '0;
        end else if (law_complete) begin
            converting <= 1'b1;
            step       <= '0;
        end else if (converting && advance) begin
            converting <= step != 7'd127;
            step       <= step + 7'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference <= '0;
        end else if (converting && advance && !step[6]) begin
            if (step == 7'd0 || entry > reference) begin
                reference <= entry;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_scale_frame <= '0;
        end else if (start) begin
            delay_scale_frame <= delay_scale;
        end
    end

    // -----------------------------------------------------------------------
    // Delay pipeline
    // -----------------------------------------------------------------------
    // Stage 1: distance to the reference
    logic [18:0] difference;
    logic [5:0]  difference_element;
    logic        difference_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference         <= '0;
            difference_element <= '0;
            difference_valid   <= 1'b0;
        end else if (abort) begin
            difference_valid <= 1'b0;
        end else if (advance) begin
            difference         <= reference - entry;
            difference_element <= step[5:0];
            difference_valid   <= converting && step[6];
        end
    end

    // Stage 2: two 19x12 partial products
    logic [30:0] product_low;
    logic [30:0] product_high;
    logic [5:0]  product_element;
    logic        product_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_low     <= '0;
            product_high    <= '0;
            product_element <= '0;
            product_valid   <= 1'b0;
        end else if (abort) begin
            product_valid <= 1'b0;
        end else if (advance) begin
            product_low     <= difference * delay_scale_frame[11:0];
            product_high    <= difference * delay_scale_frame[23:12];
            product_element <= difference_element;
            product_valid   <= difference_valid;
        end
    end

    // Stage 3: sum, round, drop 16 fraction bits, saturate to 16 bits
    logic [26:0] delay_sum;
    logic [15:0] delay_saturated;
    logic [15:0] delay;
    logic [5:0]  delay_element;
    logic        delay_valid;

    assign delay_sum       = 27'(({12'd0, product_low} + {product_high, 12'd0} + 43'd32768) >> 16);
    assign delay_saturated = (delay_sum[26:16] != 11'd0) ? 16'hffff : delay_sum[15:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay         <= '0;
            delay_element <= '0;
            delay_valid   <= 1'b0;
        end else if (abort) begin
            delay_valid <= 1'b0;
        end else if (advance) begin
            delay         <= delay_saturated;
            delay_element <= product_element;
            delay_valid   <= product_valid;
        end
    end

    // -----------------------------------------------------------------------
    // Word assembly and law bank write
    // -----------------------------------------------------------------------
    // law_din is the assembly register. The first delay of the next word
    // lands at the edge that performs the write, so the word is whole for
    // the whole time law_wen is high.
    logic last_word;

    assign last_word = law_addr[3:0] == 4'd15;
    assign finish    = law_wen && !law_stall && last_word && law == 7'd127;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            law_din <= '0;
        end else if (advance && delay_valid) begin
            // Constant slices are used because the netlist written back for a
            // variable part-select holds an out-of-range select that Verilator
            // reads as zero.
            case (delay_element[1:0])
                2'd0: law_din[15:0]  <= delay;
                2'd1: law_din[31:16] <= delay;
                2'd2: law_din[47:32] <= delay;
                2'd3: law_din[63:48] <= delay;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            law_wen  <= 1'b0;
            law_addr <= '0;
        end else if (abort) begin
            law_wen <= 1'b0;
        end else if (advance) begin
            law_wen <= delay_valid && delay_element[1:0] == 2'd3;
            if (delay_valid && delay_element[1:0] == 2'd3) begin
                law_addr <= {law[6:5], law[4:0], delay_element[5:2]};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            law <= '0;
        end else if (abort || start) begin
            law <= '0;
        end else if (law_wen && !law_stall && last_word) begin
            law <= law + 7'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= finish && !abort;
        end
    end

endmodule
