// ---------------------------------------------------------------------------
// echo_extractor.sv   Window peak, parabolic offset and echo range
// ---------------------------------------------------------------------------
module echo_extractor (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic        abort,

    input  logic [15:0] range_scale,

    output logic        cap_men,
    output logic        cap_ren,
    output logic [10:0] cap_addr,
    input  logic [47:0] cap_rdata,

    output logic        geo_req,
    output logic [7:0]  geo_addr,
    input  logic        geo_gnt,
    input  logic [15:0] geo_rdata,
    input  logic        geo_rvalid,

    output logic        range_valid,
    output logic [5:0]  range_element,
    output logic [14:0] range_value,
    input  logic        range_ready
);

    typedef enum logic [2:0] {
        IDLE,
        SCAN,
        OFFSET,
        DIVIDE,
        TIME,
        SCALE,
        SEND
    } state_t;

    // Ticks count from the first read request. Sample s is on the read data
    // at tick s + 3 and has passed the peak register by tick 132, where the
    // offset operands are taken.
    localparam logic [7:0] FIRST_SAMPLE_TICK = 8'd3;
    localparam logic [7:0] LAST_SAMPLE_TICK  = 8'd130;
    localparam logic [7:0] SCAN_END_TICK     = 8'd132;

    state_t      state;
    logic [5:0]  element;
    logic [7:0]  tick;

    logic [1:0]  grant_delay;
    logic [15:0] window_start;
    logic        window_start_valid;

    logic [1:0]  sample_slot;
    logic [11:0] sample;
    logic [11:0] sample_magnitude;
    logic [11:0] magnitude;
    logic [6:0]  magnitude_index;
    logic        magnitude_valid;

    logic [11:0] peak;
    logic [6:0]  peak_index;
    logic [11:0] before_peak;
    logic [11:0] after_peak;
    logic [11:0] last_magnitude;
    logic        after_wanted;

    logic signed [12:0] offset_numerator;
    logic        [13:0] offset_denominator;
    logic               offset_zero;
    logic signed [6:0]  offset;

    logic               divide_start;
    logic               divide_done;
    logic signed [23:0] echo_time;
    logic               scale_start;
    logic               scale_done;

    // Offset is within +-32 and the range keeps product bits 40:21
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [18:0] divide_quotient;
    logic signed [40:0] scale_product;
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------------
    // Element sequence
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            element      <= '0;
            tick         <= '0;
            divide_start <= 1'b0;
            scale_start  <= 1'b0;
            offset       <= '0;
            echo_time    <= '0;
            range_valid  <= 1'b0;
            range_value  <= '0;
        end else begin
            divide_start <= 1'b0;
            scale_start  <= 1'b0;
            if (abort) begin
                state       <= IDLE;
                range_valid <= 1'b0;
            end else begin
                case (state)
                    IDLE: begin
                        if (start) begin
                            state   <= SCAN;
                            element <= '0;
                            tick    <= '0;
                        end
                    end

                    SCAN: begin
                        tick <= tick + 8'd1;
                        if (tick == SCAN_END_TICK) begin
                            state <= OFFSET;
                        end
                    end

                    OFFSET: begin
                        if (offset_zero) begin
                            offset <= '0;
                            state  <= TIME;
                        end else begin
                            divide_start <= 1'b1;
                            state        <= DIVIDE;
                        end
                    end

                    DIVIDE: begin
                        if (divide_done) begin
                            offset <= 7'(divide_quotient);
                            state  <= TIME;
                        end
                    end

                    TIME: begin
                        if (window_start_valid) begin
                            echo_time   <= 24'((({8'd0, window_start} + {17'd0, peak_index}) << 6) + 24'(offset));
                            scale_start <= 1'b1;
                            state       <= SCALE;
                        end
                    end

                    SCALE: begin
                        if (scale_done) begin
                            range_valid <= 1'b1;
                            range_value <= (scale_product[40:36] != '0) ? 15'h7FFF : scale_product[35:21];
                            state       <= SEND;
                        end
                    end

                    SEND: begin
                        if (range_ready) begin
                            range_valid <= 1'b0;
                            element     <= element + 6'd1;
                            tick        <= '0;
                            state       <= (element == 6'd63) ? IDLE : SCAN;
                        end
                    end

                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    assign range_element = element;

    // ------------------------------------------------------------------------
    // Capture bank reads
    // ------------------------------------------------------------------------
    // One word every four cycles. The read register holds each word for
    // exactly the four ticks in which its samples are taken.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_men  <= 1'b0;
            cap_ren  <= 1'b0;
            cap_addr <= '0;
        end else begin
            cap_men <= 1'b0;
            cap_ren <= 1'b0;
            if (!abort && (state == SCAN) && (tick[1:0] == 2'd0) && !tick[7]) begin
                cap_men  <= 1'b1;
                cap_ren  <= 1'b1;
                cap_addr <= {element, tick[6:2]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window start
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            geo_req            <= 1'b0;
            geo_addr           <= '0;
            grant_delay        <= '0;
            window_start       <= '0;
            window_start_valid <= 1'b0;
        end else begin
            grant_delay <= {grant_delay[0], geo_req && geo_gnt};
            if (abort) begin
                geo_req            <= 1'b0;
                grant_delay        <= '0;
                window_start_valid <= 1'b0;
            end else if ((state == SCAN) && (tick == 8'd0)) begin
                geo_req            <= 1'b1;
                geo_addr           <= {2'b11, element};
                window_start_valid <= 1'b0;
            end else begin
                if (geo_gnt) begin
                    geo_req <= 1'b0;
                end
                if (grant_delay[1] && geo_rvalid) begin
                    window_start       <= geo_rdata;
                    window_start_valid <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample magnitude
    // ------------------------------------------------------------------------
    assign sample_slot = 2'(tick + 8'd1);
    assign sample      = cap_rdata[12*sample_slot +: 12];

    // |-2048| = 2048 still fits in 12 unsigned bits.
    assign sample_magnitude = sample[11] ? 12'(-sample) : sample;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude       <= '0;
            magnitude_index <= '0;
            magnitude_valid <= 1'b0;
        end else begin
            magnitude       <= sample_magnitude;
            magnitude_index <= 7'(tick - FIRST_SAMPLE_TICK);
            magnitude_valid <= (state == SCAN) && (tick >= FIRST_SAMPLE_TICK) && (tick <= LAST_SAMPLE_TICK);
        end
    end

    // ------------------------------------------------------------------------
    // Peak search
    // ------------------------------------------------------------------------
    // The first maximum wins. The sample after a new maximum is kept as its
    // right neighbour unless it becomes the maximum itself.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak           <= '0;
            peak_index     <= '0;
            before_peak    <= '0;
            after_peak     <= '0;
            last_magnitude <= '0;
            after_wanted   <= 1'b0;
        end else if (magnitude_valid) begin
            last_magnitude <= magnitude;
            if ((magnitude_index == 7'd0) || (magnitude > peak)) begin
                peak         <= magnitude;
                peak_index   <= magnitude_index;
                before_peak  <= last_magnitude;
                after_wanted <= 1'b1;
            end else if (after_wanted) begin
                after_peak   <= magnitude;
                after_wanted <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Parabolic offset
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_numerator   <= '0;
            offset_denominator <= '0;
        end else if (state == SCAN) begin
            offset_numerator   <= $signed({1'b0, after_peak}) - $signed({1'b0, before_peak});
            offset_denominator <= 14'(({2'b00, peak} << 1) - {2'b00, before_peak} - {2'b00, after_peak}) << 1;
        end
    end

    assign offset_zero = (peak_index == 7'd0) || (peak_index == 7'd127) || (offset_denominator == '0);

    seq_divider #(
        .NUM_WIDTH(19),
        .DEN_WIDTH(14)
    ) u_divider (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (divide_start),
        .abort      (abort),
        .numerator  ({offset_numerator, 6'b000000}),
        .denominator(offset_denominator),
        .done       (divide_done),
        .quotient   (divide_quotient)
    );

    // ------------------------------------------------------------------------
    // Range scaling
    // ------------------------------------------------------------------------
    seq_multiplier #(
        .A_WIDTH(24),
        .B_WIDTH(17)
    ) u_multiplier (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (scale_start),
        .abort       (abort),
        .multiplicand(echo_time),
        .multiplier  ({1'b0, range_scale}),
        .done        (scale_done),
        .product     (scale_product)
    );

endmodule
