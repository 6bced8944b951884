// ---------------------------------------------------------------------------
// surface_fit.sv   Tangent points, resampling and smoothing of the profile
// ---------------------------------------------------------------------------
module surface_fit (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic        abort,
    input  logic        bank,
    output logic        done,

    input  logic        range_valid,
    input  logic [5:0]  range_element,
    input  logic [14:0] range_value,
    output logic        range_ready,

    output logic        cap_req,
    output logic        cap_write,
    output logic [10:0] cap_addr,
    output logic [31:0] cap_din,
    input  logic        cap_gnt,
    input  logic [31:0] cap_rdata,

    output logic        geo_req,
    output logic [7:0]  geo_addr,
    input  logic        geo_gnt,
    input  logic [31:0] geo_rdata,
    input  logic        geo_rvalid,

    output logic        prof_wen,
    output logic        prof_bank,
    output logic [7:0]  prof_addr,
    output logic [31:0] prof_din
);

    typedef enum logic [4:0] {
        IDLE,
        TAKE,
        FETCH,
        SLOPE,
        SLOPE_WAIT,
        SQUARE,
        SQUARE_WAIT,
        ROOT_WAIT,
        TANGENT_X,
        TANGENT_Z,
        STORE,
        STEP,
        STEP_WAIT,
        LOAD,
        LOAD_WAIT,
        POSITION,
        ADVANCE,
        INTERPOLATE,
        PRODUCT_WAIT,
        QUOTIENT_WAIT,
        EMIT,
        FINAL,
        CLOSE
    } state_t;

    localparam logic signed [33:0] SLOPE_LIMIT = 34'sd16383;

    function automatic logic signed [15:0] sat16(input logic signed [35:0] value);
        if (value > 36'sd32767) begin
            return 16'sh7FFF;
        end else if (value < -36'sd32768) begin
            return 16'sh8000;
        end
        return value[15:0];
    endfunction

    state_t state;

    // Range window, oldest first
    logic        [14:0] range_in;
    logic        [5:0]  element_in;
    logic        [14:0] window_range [3];
    logic signed [15:0] window_x     [3];
    logic signed [15:0] window_z     [3];
    logic        [1:0]  grant_delay;

    logic        [5:0]  tangent_element;
    logic               tangent_last;
    logic        [14:0] range_n;
    logic        [14:0] range_m;
    logic        [14:0] range_e;
    logic signed [15:0] x_n;
    logic signed [15:0] x_m;
    logic signed [15:0] x_e;
    logic signed [15:0] z_e;
    logic signed [16:0] slope_run;
    logic signed [15:0] slope_rise;
    logic signed [14:0] slope;
    logic        [14:0] height;
    logic signed [15:0] tangent_x_value;

    // Tangent points are kept in the capture bank, at word 0 of each
    // element, which the extractor has read by the time the point is known.
    logic signed [15:0] first_x;
    logic signed [15:0] last_x;
    logic        [1:0]  load_delay;
    logic        [5:0]  load_index;
    logic signed [15:0] lower_x;
    logic signed [15:0] lower_z;
    logic signed [15:0] upper_x;
    logic signed [15:0] upper_z;

    logic signed [16:0] span;
    logic signed [17:0] step;
    logic signed [25:0] accumulator;
    logic        [7:0]  point;
    logic        [5:0]  segment;
    logic signed [15:0] x_point;
    logic signed [15:0] z_point;
    logic signed [15:0] z_base;
    logic signed [16:0] gap;
    logic signed [15:0] x_previous;
    logic signed [15:0] z_previous;
    logic signed [15:0] z_older;
    logic signed [17:0] smoothing_sum;

    logic               divide_start;
    logic signed [33:0] divide_numerator;
    logic        [15:0] divide_denominator;
    logic               divide_done;
    logic signed [33:0] divide_quotient;

    logic               multiply_start;
    logic signed [16:0] multiply_a;
    logic signed [16:0] multiply_b;
    logic               multiply_done;
    logic signed [33:0] multiply_product;

    logic               root_start;
    logic        [29:0] root_radicand;
    logic               root_done;
    logic        [14:0] root_value;

    // ------------------------------------------------------------------------
    // Tangent operands
    // ------------------------------------------------------------------------
    // Element 0 uses (0, 1) and element 63 uses (62, 63) as its neighbours.
    assign range_n = (tangent_element == 6'd0 || tangent_last) ? window_range[1] : window_range[0];
    assign x_n     = (tangent_element == 6'd0 || tangent_last) ? window_x[1] : window_x[0];
    assign range_m = window_range[2];
    assign x_m     = window_x[2];
    assign range_e = tangent_last ? window_range[2] : window_range[1];
    assign x_e     = tangent_last ? window_x[2] : window_x[1];
    assign z_e     = tangent_last ? window_z[2] : window_z[1];

    assign slope_run  = 17'(x_m) - 17'(x_n);
    assign slope_rise = $signed({1'b0, range_m}) - $signed({1'b0, range_n});

    // ------------------------------------------------------------------------
    // Resampling operands
    // ------------------------------------------------------------------------
    assign span          = 17'(last_x) - 17'(first_x);
    assign smoothing_sum = 18'(z_older) + (18'(z_previous) <<< 1) + 18'(z_point);

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state              <= IDLE;
            prof_bank          <= 1'b0;
            range_in           <= '0;
            element_in         <= '0;
            tangent_element    <= '0;
            tangent_last       <= 1'b0;
            slope              <= '0;
            height             <= '0;
            tangent_x_value    <= '0;
            first_x            <= '0;
            last_x             <= '0;
            load_index         <= '0;
            lower_x            <= '0;
            lower_z            <= '0;
            upper_x            <= '0;
            upper_z            <= '0;
            cap_req            <= 1'b0;
            cap_write          <= 1'b0;
            cap_addr           <= '0;
            cap_din            <= '0;
            step               <= '0;
            accumulator        <= '0;
            point              <= '0;
            segment            <= '0;
            x_point            <= '0;
            z_point            <= '0;
            z_base             <= '0;
            gap                <= '0;
            x_previous         <= '0;
            z_previous         <= '0;
            z_older            <= '0;
            divide_start       <= 1'b0;
            divide_numerator   <= '0;
            divide_denominator <= '0;
            multiply_start     <= 1'b0;
            multiply_a         <= '0;
            multiply_b         <= '0;
            root_start         <= 1'b0;
            root_radicand      <= '0;
            prof_wen           <= 1'b0;
            prof_addr          <= '0;
            prof_din           <= '0;
            done               <= 1'b0;
            for (int i = 0; i < 3; i++) begin
                window_range[i] <= '0;
                window_x[i]     <= '0;
                window_z[i]     <= '0;
            end
        end else begin
            divide_start   <= 1'b0;
            multiply_start <= 1'b0;
            root_start     <= 1'b0;
            prof_wen       <= 1'b0;
            done           <= 1'b0;
            if (abort) begin
                state   <= IDLE;
                cap_req <= 1'b0;
            end else begin
                case (state)
                    IDLE: begin
                        if (start) begin
                            prof_bank    <= bank;
                            tangent_last <= 1'b0;
                            state        <= TAKE;
                        end
                    end

                    // Range and element position
                    TAKE: begin
                        if (range_valid) begin
                            range_in   <= range_value;
                            element_in <= range_element;
                            state      <= FETCH;
                        end
                    end

                    FETCH: begin
                        if (grant_delay[1] && geo_rvalid) begin
                            window_range[0] <= window_range[1];
                            window_range[1] <= window_range[2];
                            window_range[2] <= range_in;
                            window_x[0]     <= window_x[1];
                            window_x[1]     <= window_x[2];
                            window_x[2]     <= geo_rdata[31:16];
                            window_z[0]     <= window_z[1];
                            window_z[1]     <= window_z[2];
                            window_z[2]     <= geo_rdata[15:0];
                            tangent_element <= element_in - 6'd1;
                            state           <= (element_in == 6'd0) ? TAKE : SLOPE;
                        end
                    end

                    // Slope g of the range against x
                    SLOPE: begin
                        if (slope_run <= 0) begin
                            slope <= '0;
                            state <= SQUARE;
                        end else begin
                            divide_numerator   <= 34'(slope_rise) <<< 14;
                            divide_denominator <= slope_run[15:0];
                            divide_start       <= 1'b1;
                            state              <= SLOPE_WAIT;
                        end
                    end

                    SLOPE_WAIT: begin
                        if (divide_done) begin
                            if (divide_quotient > SLOPE_LIMIT) begin
                                slope <= 15'sd16383;
                            end else if (divide_quotient < -SLOPE_LIMIT) begin
                                slope <= -15'sd16383;
                            end else begin
                                slope <= divide_quotient[14:0];
                            end
                            state <= SQUARE;
                        end
                    end

                    // Height h = isqrt(2^28 - g^2)
                    SQUARE: begin
                        multiply_a     <= 17'(slope);
                        multiply_b     <= 17'(slope);
                        multiply_start <= 1'b1;
                        state          <= SQUARE_WAIT;
                    end

                    SQUARE_WAIT: begin
                        if (multiply_done) begin
                            root_radicand <= 30'h1000_0000 - 30'(multiply_product);
                            root_start    <= 1'b1;
                            state         <= ROOT_WAIT;
                        end
                    end

                    ROOT_WAIT: begin
                        if (root_done) begin
                            height         <= root_value;
                            multiply_a     <= $signed({2'b00, range_e});
                            multiply_b     <= 17'(slope);
                            multiply_start <= 1'b1;
                            state          <= TANGENT_X;
                        end
                    end

                    // Tangent point
                    TANGENT_X: begin
                        if (multiply_done) begin
                            tangent_x_value <= sat16(36'(x_e) - 36'(multiply_product >>> 14));
                            multiply_a      <= $signed({2'b00, range_e});
                            multiply_b      <= $signed({2'b00, height});
                            multiply_start  <= 1'b1;
                            state           <= TANGENT_Z;
                        end
                    end

                    TANGENT_Z: begin
                        if (multiply_done) begin
                            cap_req   <= 1'b1;
                            cap_write <= 1'b1;
                            cap_addr  <= {tangent_element, 5'd0};
                            cap_din   <= {tangent_x_value, sat16(36'(z_e) + 36'(multiply_product >>> 14))};
                            if (tangent_element == 6'd0) begin
                                first_x <= tangent_x_value;
                            end
                            if (tangent_last) begin
                                last_x <= tangent_x_value;
                            end
                            state <= STORE;
                        end
                    end

                    STORE: begin
                        if (cap_gnt) begin
                            cap_req <= 1'b0;
                            if (tangent_last) begin
                                state <= STEP;
                            end else if (tangent_element == 6'd62) begin
                                tangent_element <= 6'd63;
                                tangent_last    <= 1'b1;
                                state           <= SLOPE;
                            end else begin
                                state <= TAKE;
                            end
                        end
                    end

                    // Resampling step
                    STEP: begin
                        divide_numerator   <= 34'(span) <<< 8;
                        divide_denominator <= 16'd255;
                        divide_start       <= 1'b1;
                        state              <= STEP_WAIT;
                    end

                    STEP_WAIT: begin
                        if (divide_done) begin
                            step        <= divide_quotient[17:0];
                            accumulator <= '0;
                            point       <= '0;
                            segment     <= '0;
                            load_index  <= '0;
                            cap_req     <= 1'b1;
                            cap_write   <= 1'b0;
                            cap_addr    <= '0;
                            state       <= LOAD;
                        end
                    end

                    // Tangent points j and j + 1
                    LOAD: begin
                        if (cap_gnt) begin
                            cap_req <= 1'b0;
                            state   <= LOAD_WAIT;
                        end
                    end

                    LOAD_WAIT: begin
                        if (load_delay[1]) begin
                            lower_x    <= upper_x;
                            lower_z    <= upper_z;
                            upper_x    <= cap_rdata[31:16];
                            upper_z    <= cap_rdata[15:0];
                            load_index <= load_index + 6'd1;
                            if (load_index == 6'd0) begin
                                cap_req  <= 1'b1;
                                cap_addr <= {6'd1, 5'd0};
                                state    <= LOAD;
                            end else if (load_index == 6'd1) begin
                                state <= POSITION;
                            end else begin
                                state <= ADVANCE;
                            end
                        end
                    end

                    // Profile point
                    POSITION: begin
                        x_point <= sat16(36'(first_x) + 36'(accumulator >>> 8));
                        state   <= ADVANCE;
                    end

                    ADVANCE: begin
                        if ((segment < 6'd62) && (upper_x <= x_point)) begin
                            segment  <= segment + 6'd1;
                            cap_req  <= 1'b1;
                            cap_addr <= {load_index, 5'd0};
                            state    <= LOAD;
                        end else begin
                            gap        <= 17'(upper_x) - 17'(lower_x);
                            multiply_a <= 17'(x_point) - 17'(lower_x);
                            multiply_b <= 17'(upper_z) - 17'(lower_z);
                            z_base     <= lower_z;
                            state      <= INTERPOLATE;
                        end
                    end

                    INTERPOLATE: begin
                        if (gap <= 0) begin
                            z_point <= z_base;
                            state   <= EMIT;
                        end else begin
                            multiply_start <= 1'b1;
                            state          <= PRODUCT_WAIT;
                        end
                    end

                    PRODUCT_WAIT: begin
                        if (multiply_done) begin
                            divide_numerator   <= multiply_product;
                            divide_denominator <= gap[15:0];
                            divide_start       <= 1'b1;
                            state              <= QUOTIENT_WAIT;
                        end
                    end

                    QUOTIENT_WAIT: begin
                        if (divide_done) begin
                            z_point <= sat16(36'(z_base) + 36'(divide_quotient));
                            state   <= EMIT;
                        end
                    end

                    // Smoothing and profile write
                    EMIT: begin
                        z_older     <= z_previous;
                        z_previous  <= z_point;
                        x_previous  <= x_point;
                        accumulator <= accumulator + 26'(step);
                        point       <= point + 8'd1;
                        if (point != 8'd0) begin
                            prof_wen  <= 1'b1;
                            prof_addr <= point - 8'd1;
                            if (point == 8'd1) begin
                                prof_din <= {x_previous, z_previous};
                            end else begin
                                prof_din <= {x_previous, 16'(smoothing_sum >>> 2)};
                            end
                        end
                        state <= (point == 8'd255) ? FINAL : POSITION;
                    end

                    FINAL: begin
                        prof_wen  <= 1'b1;
                        prof_addr <= 8'd255;
                        prof_din  <= {x_previous, z_previous};
                        state     <= CLOSE;
                    end

                    CLOSE: begin
                        done  <= 1'b1;
                        state <= IDLE;
                    end

                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    assign range_ready = (state == TAKE);

    // ------------------------------------------------------------------------
    // Element position reads and tangent point read timing
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            geo_req     <= 1'b0;
            geo_addr    <= '0;
            grant_delay <= '0;
            load_delay  <= '0;
        end else begin
            grant_delay <= {grant_delay[0], geo_req && geo_gnt};
            load_delay  <= {load_delay[0], cap_req && cap_gnt && !cap_write};
            if (abort) begin
                geo_req     <= 1'b0;
                grant_delay <= '0;
                load_delay  <= '0;
            end else if ((state == TAKE) && range_valid) begin
                geo_req  <= 1'b1;
                geo_addr <= {2'b10, range_element};
            end else if (geo_gnt) begin
                geo_req <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Arithmetic helpers
    // ------------------------------------------------------------------------
    seq_divider #(
        .NUM_WIDTH(34),
        .DEN_WIDTH(16)
    ) u_divider (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (divide_start),
        .abort      (abort),
        .numerator  (divide_numerator),
        .denominator(divide_denominator),
        .done       (divide_done),
        .quotient   (divide_quotient)
    );

    seq_multiplier #(
        .A_WIDTH(17),
        .B_WIDTH(17)
    ) u_multiplier (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (multiply_start),
        .abort       (abort),
        .multiplicand(multiply_a),
        .multiplier  (multiply_b),
        .done        (multiply_done),
        .product     (multiply_product)
    );

    isqrt #(
        .RADICAND_WIDTH(30)
    ) u_isqrt (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (root_start),
        .abort   (abort),
        .radicand(root_radicand),
        .done    (root_done),
        .root    (root_value)
    );

endmodule
