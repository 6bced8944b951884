// ---------------------------------------------------------------------------
// cordic_magnitude.sv   Pipelined CORDIC vector magnitude, two iterations per stage
// ---------------------------------------------------------------------------
module cordic_magnitude #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 flush,

    input  logic signed [16:0]   dx,
    input  logic signed [16:0]   dz,
    input  logic [TAG_WIDTH-1:0] in_tag,

    output logic [17:0]          magnitude,
    output logic [TAG_WIDTH-1:0] out_tag
);

    localparam int STAGES = 8;

    // -----------------------------------------------------------------------
    // Pipeline registers
    // -----------------------------------------------------------------------
    // stage_x[k] and stage_y[k] hold the vector after iteration 2k-1 (k > 0),
    // stage 0 holds the absolute inputs scaled by 4. The last stage keeps x only.
    logic signed [20:0]   stage_x [0:STAGES];
    logic signed [20:0]   stage_y [0:STAGES-1];
    logic [TAG_WIDTH-1:0] stage_tag [0:STAGES];

    // -----------------------------------------------------------------------
    // Stage 0: absolute values
    // -----------------------------------------------------------------------
    logic [16:0] dx_abs;
    logic [16:0] dz_abs;

    assign dx_abs = dx[16] ? 17'(-dx) : 17'(dx);
    assign dz_abs = dz[16] ? 17'(-dz) : 17'(dz);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_x[0]   <= '0;
            stage_y[0]   <= '0;
            stage_tag[0] <= '0;
        end else begin
            stage_x[0]   <= {2'b00, dx_abs, 2'b00};
            stage_y[0]   <= {2'b00, dz_abs, 2'b00};
            stage_tag[0] <= flush ? '0 : in_tag;
        end
    end

    // -----------------------------------------------------------------------
    // Stages 1 to 8: iterations 2k-2 and 2k-1
    // -----------------------------------------------------------------------
    for (genvar k = 1; k <= STAGES; k++) begin : g_stage
        localparam int FIRST  = 2 * k - 2;
        localparam int SECOND = 2 * k - 1;

        logic signed [20:0] x_in;
        logic signed [20:0] y_in;
        logic signed [20:0] x_mid;
        logic signed [20:0] y_mid;
        logic signed [20:0] x_out;

        assign x_in = stage_x[k-1];
        assign y_in = stage_y[k-1];

        // First iteration
        always_comb begin
            if (!y_in[20]) begin
                x_mid = x_in + (y_in >>> FIRST);
                y_mid = y_in - (x_in >>> FIRST);
            end else begin
                x_mid = x_in - (y_in >>> FIRST);
                y_mid = y_in + (x_in >>> FIRST);
            end
        end

        // Second iteration
        always_comb begin
            if (!y_mid[20]) begin
                x_out = x_mid + (y_mid >>> SECOND);
            end else begin
                x_out = x_mid - (y_mid >>> SECOND);
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                stage_x[k]   <= '0;
                stage_tag[k] <= '0;
            end else begin
                stage_x[k]   <= x_out;
                stage_tag[k] <= flush ? '0 : stage_tag[k-1];
            end
        end

        // The last stage needs no y
        if (k < STAGES) begin : g_keep_y
            logic signed [20:0] y_out;

            always_comb begin
                if (!y_mid[20]) begin
                    y_out = y_mid - (x_mid >>> SECOND);
                end else begin
                    y_out = y_mid + (x_mid >>> SECOND);
                end
            end

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stage_y[k] <= '0;
                end else begin
                    stage_y[k] <= y_out;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Output
    // -----------------------------------------------------------------------
    // x stays positive and below 2^20, so the cast drops only zero bits.
    assign magnitude = 18'(stage_x[STAGES] >>> 2);
    assign out_tag   = stage_tag[STAGES];

endmodule
