// ---------------------------------------------------------------------------
// mbist.sv   March C- memory test over all eleven macros
// ---------------------------------------------------------------------------
module mbist (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         start,
    output logic         busy,
    output logic         done,
    output logic [10:0]  fail,

    output logic [10:0]  bist_en,
    output logic [10:0]  bist_men,
    output logic         bist_wen,
    output logic         bist_ren,
    output logic [8:0]   bist_addr,
    output logic [63:0]  bist_din,

    input  logic [255:0] capture_rdata,
    input  logic [31:0]  profile0_rdata,
    input  logic [31:0]  profile1_rdata,
    input  logic [31:0]  geometry_rdata,
    input  logic [255:0] law_rdata
);

    localparam logic [3:0] LAST_MACRO   = 4'd10;
    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    typedef enum logic [2:0] {
        IDLE,
        SETUP,
        ACCESS,
        DRAIN,
        FINISH
    } state_t;

    state_t      state;
    logic [3:0]  macro_index;
    logic [2:0]  element;
    logic        step;
    logic [8:0]  address;
    logic        drain_count;

    logic        gclk;
    logic        clock_enable;

    logic        wide_macro;
    logic [8:0]  last_address;
    logic        two_ops;
    logic        descending;
    logic        element_end;
    logic        access_write;
    logic        access_data;
    logic [10:0] macro_select;

    logic        pattern;
    logic [3:0]  access_macro;
    logic [2:1]  check_valid;
    logic [2:1]  check_expected;
    logic [3:0]  check_macro [1:2];
    logic [63:0] selected_word;
    logic [63:0] read_word;
    logic        capture_valid;
    logic        capture_expected;
    logic [3:0]  capture_macro;
    logic        pipeline_empty;

    // Clock gate
    // The enable includes start so that the idle sequencer still sees the
    // request, and done so that the pulse is cleared on the following edge.
    assign clock_enable = start || (state != IDLE) || done;

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (clock_enable),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    // March element decode
    assign wide_macro   = (macro_index <= 4'd3) || (macro_index >= 4'd7);
    assign last_address = wide_macro ? 9'd511 : 9'd255;
    assign two_ops      = (element >= 3'd1) && (element <= 3'd4);
    assign descending   = (element == 3'd3) || (element == 3'd4);
    assign element_end  = descending ? (address == 9'd0) : (address == last_address);
    assign access_write = (element == 3'd0) || (two_ops && step);
    assign macro_select = 11'd1 << macro_index;

    always_comb begin
        case (element)
            3'd1, 3'd3: access_data = step;
            3'd2, 3'd4: access_data = !step;
            default:    access_data = 1'b0;
        endcase
    end

    // Sequencer
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            macro_index <= 4'd0;
            element     <= 3'd0;
            step        <= 1'b0;
            address     <= 9'd0;
            drain_count <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state       <= SETUP;
                        macro_index <= 4'd0;
                        element     <= 3'd0;
                        step        <= 1'b0;
                        address     <= 9'd0;
                    end
                end

                SETUP: begin
                    state <= ACCESS;
                end

                ACCESS: begin
                    if (two_ops && !step) begin
                        step <= 1'b1;
                    end else begin
                        step <= 1'b0;
                        if (!element_end) begin
                            address <= descending ? address - 9'd1 : address + 9'd1;
                        end else if (element == LAST_ELEMENT) begin
                            state       <= DRAIN;
                            drain_count <= 1'b0;
                        end else begin
                            element <= element + 3'd1;
                            address <= (element == 3'd2 || element == 3'd3) ? last_address : 9'd0;
                        end
                    end
                end

                DRAIN: begin
                    drain_count <= 1'b1;
                    if (drain_count && macro_index == LAST_MACRO) begin
                        state <= FINISH;
                    end else if (drain_count) begin
                        state       <= SETUP;
                        macro_index <= macro_index + 4'd1;
                        element     <= 3'd0;
                        address     <= 9'd0;
                    end
                end

                FINISH: begin
                    if (pipeline_empty) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign busy = (state != IDLE);

    // Macro port registers
    // Every BIST pin is driven straight from a flop. A decoded bist_en could
    // glitch while macro_index steps, and A_BIST_EN switches the macro clock.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en      <= '0;
            bist_men     <= '0;
            bist_wen     <= 1'b0;
            bist_ren     <= 1'b0;
            bist_addr    <= 9'd0;
            pattern      <= 1'b0;
            access_macro <= 4'd0;
        end else begin
            bist_en      <= (state == SETUP || state == ACCESS || state == DRAIN) ? macro_select : '0;
            bist_men     <= (state == ACCESS) ? macro_select : '0;
            bist_wen     <= (state == ACCESS) && access_write;
            bist_ren     <= (state == ACCESS) && !access_write;
            bist_addr    <= address;
            pattern      <= access_data;
            access_macro <= macro_index;
        end
    end

    assign bist_din = {64{pattern}};

    // Read check pipeline
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid    <= '0;
            check_expected <= '0;
            check_macro[1] <= 4'd0;
            check_macro[2] <= 4'd0;
        end else begin
            check_valid[1]    <= bist_ren;
            check_expected[1] <= pattern;
            check_macro[1]    <= access_macro;
            check_valid[2]    <= check_valid[1];
            check_expected[2] <= check_expected[1];
            check_macro[2]    <= check_macro[1];
        end
    end

    // Read data select
    // A 32-bit word is compared in both halves of the 64-bit check.
    always_comb begin
        case (check_macro[2])
            4'd0:    selected_word = capture_rdata[63:0];
            4'd1:    selected_word = capture_rdata[127:64];
            4'd2:    selected_word = capture_rdata[191:128];
            4'd3:    selected_word = capture_rdata[255:192];
            4'd4:    selected_word = {2{profile0_rdata}};
            4'd5:    selected_word = {2{profile1_rdata}};
            4'd6:    selected_word = {2{geometry_rdata}};
            4'd7:    selected_word = law_rdata[63:0];
            4'd8:    selected_word = law_rdata[127:64];
            4'd9:    selected_word = law_rdata[191:128];
            4'd10:   selected_word = law_rdata[255:192];
            default: selected_word = 64'd0;
        endcase
    end

    // Read data capture
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            read_word        <= 64'd0;
            capture_valid    <= 1'b0;
            capture_expected <= 1'b0;
            capture_macro    <= 4'd0;
        end else begin
            if (check_valid[2]) begin
                read_word <= selected_word;
            end
            capture_valid    <= check_valid[2];
            capture_expected <= check_expected[2];
            capture_macro    <= check_macro[2];
        end
    end

    assign pipeline_empty = !bist_ren && !check_valid[1] && !check_valid[2] && !capture_valid;

    // Compare and result
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= '0;
            done <= 1'b0;
        end else begin
            done <= (state == FINISH) && pipeline_empty;
            if (state == IDLE && start) begin
                fail <= '0;
            end else if (capture_valid && read_word != {64{capture_expected}}) begin
                fail <= fail | (11'd1 << capture_macro);
            end
        end
    end

endmodule
