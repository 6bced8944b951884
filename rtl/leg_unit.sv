// ---------------------------------------------------------------------------
// leg_unit.sv   Shared leg from profile point to focus
// ---------------------------------------------------------------------------
module leg_unit #(
    parameter int LANES = 8
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           flush,

    // Profile point as read, with its sideband
    input  logic [31:0]                    point,
    input  logic                           point_valid,
    input  logic                           point_law_first,

    // Focal point of the next law
    input  logic                           focal_load,
    input  logic [31:0]                    focal_position,

    input  logic [15:0]                    velocity_ratio,

    // One register per lane pair
    output logic [(LANES+1)/2-1:0][17:0]   leg,
    output logic [(LANES+1)/2-1:0]         leg_valid
);

    localparam int PAIRS = (LANES + 1) / 2;

    // -----------------------------------------------------------------------
    // Focal point
    // -----------------------------------------------------------------------
    logic [31:0] focal_next;
    logic [31:0] focal_current;
    logic [31:0] focal;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            focal_next <= '0;
        end else if (focal_load) begin
            focal_next <= focal_position;
        end
    end

    // The first point of a law already uses the new focus
    assign focal = point_law_first ? focal_next : focal_current;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            focal_current <= '0;
        end else if (point_valid) begin
            focal_current <= focal;
        end
    end

    // -----------------------------------------------------------------------
    // Leg magnitude
    // -----------------------------------------------------------------------
    logic signed [16:0] difference_x;
    logic signed [16:0] difference_z;
    logic [17:0]        leg_scaled_k;
    logic               leg_scaled_k_valid;

    assign difference_x = 17'(signed'(point[31:16])) - 17'(signed'(focal[31:16]));
    assign difference_z = 17'(signed'(point[15:0])) - 17'(signed'(focal[15:0]));

    cordic_magnitude #(
        .TAG_WIDTH(1)
    ) u_cordic (
        .clk      (clk),
        .rst_n    (rst_n),
        .flush    (flush),
        .dx       (difference_x),
        .dz       (difference_z),
        .in_tag   (point_valid),
        .magnitude(leg_scaled_k),
        .out_tag  (leg_scaled_k_valid)
    );

    // -----------------------------------------------------------------------
    // Velocity ratio multiply
    // -----------------------------------------------------------------------
    // Stage 1: two 18x8 partial products
    logic [25:0] product_low;
    logic [25:0] product_high;
    logic        product_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_low   <= '0;
            product_high  <= '0;
            product_valid <= 1'b0;
        end else begin
            product_low   <= leg_scaled_k * velocity_ratio[7:0];
            product_high  <= leg_scaled_k * velocity_ratio[15:8];
            product_valid <= leg_scaled_k_valid && !flush;
        end
    end

    // Stage 2: sum, drop 14 fraction bits, saturate to 18 bits
    logic [19:0] leg_sum;
    logic [17:0] leg_saturated;
    logic [17:0] leg_out;
    logic        leg_out_valid;

    assign leg_sum       = 20'(({8'd0, product_low} + {product_high, 8'd0}) >> 14);
    assign leg_saturated = (leg_sum[19:18] != 2'b00) ? 18'h3ffff : leg_sum[17:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            leg_out       <= '0;
            leg_out_valid <= 1'b0;
        end else begin
            leg_out       <= leg_saturated;
            leg_out_valid <= product_valid && !flush;
        end
    end

    // -----------------------------------------------------------------------
    // Distribution registers
    // -----------------------------------------------------------------------
    // One copy per lane pair for fan-out. They are equal by design, so keep
    // attributes stop synthesis from merging them.
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        (* keep *) logic [17:0] leg_copy;
        (* keep *) logic        leg_copy_valid;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                leg_copy       <= '0;
                leg_copy_valid <= 1'b0;
            end else begin
                leg_copy       <= leg_out;
                leg_copy_valid <= leg_out_valid && !flush;
            end
        end

        assign leg[p]       = leg_copy;
        assign leg_valid[p] = leg_copy_valid;
    end

endmodule
