// ---------------------------------------------------------------------------
// fermat_lane.sv   One search lane: wedge leg, path sum, running minimum
// ---------------------------------------------------------------------------
module fermat_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    // Profile point from the distribution register of the lane pair
    input  logic [31:0] point,
    input  logic        point_valid,
    input  logic        point_first,
    input  logic        point_last,

    // Shared leg from the leg distribution register of the lane pair
    input  logic [17:0] leg,
    input  logic        leg_valid,

    // Element position for the next pass
    input  logic        element_load,
    input  logic        element_load_valid,
    input  logic [5:0]  element_load_index,
    input  logic [31:0] element_load_position,

    // Minimum at the end of a pass
    output logic        result_valid,
    output logic [5:0]  result_element,
    output logic [18:0] result_minimum
);

    // -----------------------------------------------------------------------
    // Element registers
    // -----------------------------------------------------------------------
    logic [31:0] next_position;
    logic        next_valid;
    logic [5:0]  next_index;
    logic [31:0] element_position;
    logic        element_valid;
    logic [5:0]  element_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_position <= '0;
            next_valid    <= 1'b0;
            next_index    <= '0;
        end else if (element_load) begin
            next_position <= element_load_position;
            next_valid    <= element_load_valid;
            next_index    <= element_load_index;
        end
    end

    // The pass element changes at the edge that loads the first point of the
    // pass, so the last points of the previous pass still use the old one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            element_position <= '0;
            element_valid    <= 1'b0;
            element_index    <= '0;
        end else if (point_valid && point_first) begin
            element_position <= next_position;
            element_valid    <= next_valid;
            element_index    <= next_index;
        end
    end

    // -----------------------------------------------------------------------
    // Lane input register
    // -----------------------------------------------------------------------
    // Lanes of one pair load the same distribution register; keep attributes
    // stop synthesis from merging their input registers.
    (* keep *) logic [31:0] input_point;
    (* keep *) logic        input_valid;
    (* keep *) logic        input_first;
    (* keep *) logic        input_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_point <= '0;
            input_valid <= 1'b0;
            input_first <= 1'b0;
            input_last  <= 1'b0;
        end else begin
            input_point <= point;
            input_valid <= point_valid && !flush;
            input_first <= point_first;
            input_last  <= point_last;
        end
    end

    // -----------------------------------------------------------------------
    // Difference to the element
    // -----------------------------------------------------------------------
    // Tag bits: 3 element valid, 2 last, 1 first, 0 valid
    logic signed [16:0] difference_x;
    logic signed [16:0] difference_z;
    logic [3:0]         difference_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference_x   <= '0;
            difference_z   <= '0;
            difference_tag <= '0;
        end else begin
            difference_x   <= 17'(signed'(input_point[31:16])) - 17'(signed'(element_position[31:16]));
            difference_z   <= 17'(signed'(input_point[15:0])) - 17'(signed'(element_position[15:0]));
            difference_tag <= flush ? 4'b0000 : {element_valid, input_last, input_first, input_valid};
        end
    end

    // -----------------------------------------------------------------------
    // Wedge leg
    // -----------------------------------------------------------------------
    logic [17:0] wedge;
    logic [3:0]  wedge_tag;

    cordic_magnitude #(
        .TAG_WIDTH(4)
    ) u_cordic (
        .clk      (clk),
        .rst_n    (rst_n),
        .flush    (flush),
        .dx       (difference_x),
        .dz       (difference_z),
        .in_tag   (difference_tag),
        .magnitude(wedge),
        .out_tag  (wedge_tag)
    );

    // -----------------------------------------------------------------------
    // Alignment with the shared leg
    // -----------------------------------------------------------------------
    // The shared leg spends two cycles in the velocity-ratio multiply, one
    // more than this lane spends in its difference stage, so the wedge waits
    // one cycle here.
    logic [17:0] wedge_aligned;
    logic [3:0]  wedge_aligned_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wedge_aligned     <= '0;
            wedge_aligned_tag <= '0;
        end else begin
            wedge_aligned     <= wedge;
            wedge_aligned_tag <= flush ? 4'b0000 : wedge_tag;
        end
    end

    // Leg lane input register
    (* keep *) logic [17:0] leg_input;
    (* keep *) logic        leg_input_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            leg_input       <= '0;
            leg_input_valid <= 1'b0;
        end else begin
            leg_input       <= leg;
            leg_input_valid <= leg_valid && !flush;
        end
    end

    // -----------------------------------------------------------------------
    // Path sum
    // -----------------------------------------------------------------------
    logic [18:0] path_sum;
    logic        sum_valid;
    logic        sum_first;
    logic        sum_last;
    logic        sum_element_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            path_sum          <= '0;
            sum_valid         <= 1'b0;
            sum_first         <= 1'b0;
            sum_last          <= 1'b0;
            sum_element_valid <= 1'b0;
        end else begin
            path_sum          <= 19'(wedge_aligned) + 19'(leg_input);
            sum_valid         <= wedge_aligned_tag[0] && leg_input_valid && !flush;
            sum_first         <= wedge_aligned_tag[1];
            sum_last          <= wedge_aligned_tag[2];
            sum_element_valid <= wedge_aligned_tag[3];
        end
    end

    // -----------------------------------------------------------------------
    // Running minimum
    // -----------------------------------------------------------------------
    logic [18:0] minimum;
    logic        minimum_update;
    logic        pass_done;
    logic [5:0]  pass_element;

    assign minimum_update = sum_first || (path_sum < minimum);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            minimum <= '0;
        end else if (sum_valid && minimum_update) begin
            minimum <= path_sum;
        end
    end

    // The pipeline is far shorter than a pass, so the element register still
    // holds this pass's element when its first point reaches the minimum. By
    // the last point it has moved on, hence the copy.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_element <= '0;
        end else if (sum_valid && sum_first) begin
            pass_element <= element_index;
        end
    end

    // Invalid elements of a partial pass hand nothing on
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_done <= 1'b0;
        end else begin
            pass_done <= sum_valid && sum_last && sum_element_valid && !flush;
        end
    end

    assign result_valid   = pass_done;
    assign result_element = pass_element;
    assign result_minimum = minimum;

endmodule
