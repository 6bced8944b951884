// ---------------------------------------------------------------------------
// seq_divider.sv   Restoring divider, signed numerator, truncated quotient
// ---------------------------------------------------------------------------
module seq_divider #(
    parameter int NUM_WIDTH = 34,
    parameter int DEN_WIDTH = 16
) (
    input  logic                        clk,
    input  logic                        rst_n,

    input  logic                        start,
    input  logic                        abort,
    input  logic signed [NUM_WIDTH-1:0] numerator,
    input  logic        [DEN_WIDTH-1:0] denominator,
    output logic                        done,
    output logic signed [NUM_WIDTH-1:0] quotient
);

    localparam int COUNT_WIDTH = $clog2(NUM_WIDTH + 1);

    logic                   busy;
    logic [NUM_WIDTH-1:0]   shifter;
    logic [DEN_WIDTH-1:0]   remainder;
    logic [DEN_WIDTH-1:0]   divisor;
    logic                   negative;
    logic [COUNT_WIDTH-1:0] steps_left;
    logic [DEN_WIDTH:0]     partial;
    logic [DEN_WIDTH:0]     difference;
    logic                   fits;

    // One quotient bit per step
    assign partial    = {remainder, shifter[NUM_WIDTH-1]};
    assign difference = partial - {1'b0, divisor};
    assign fits       = !difference[DEN_WIDTH];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifter    <= '0;
            remainder  <= '0;
            divisor    <= '0;
            negative   <= 1'b0;
            steps_left <= '0;
            busy       <= 1'b0;
            done       <= 1'b0;
        end else begin
            done <= 1'b0;
            if (abort) begin
                steps_left <= '0;
                busy       <= 1'b0;
            end else if (start && !busy) begin
                shifter    <= numerator[NUM_WIDTH-1] ? NUM_WIDTH'(-numerator) : NUM_WIDTH'(numerator);
                remainder  <= '0;
                divisor    <= denominator;
                negative   <= numerator[NUM_WIDTH-1];
                steps_left <= COUNT_WIDTH'(NUM_WIDTH);
                busy       <= 1'b1;
            end else if (steps_left != '0) begin
                remainder  <= fits ? difference[DEN_WIDTH-1:0] : partial[DEN_WIDTH-1:0];
                shifter    <= {shifter[NUM_WIDTH-2:0], fits};
                steps_left <= steps_left - 1'b1;
                if (steps_left == COUNT_WIDTH'(1)) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // Quotient holds from done until the next start
    assign quotient = negative ? -$signed(shifter) : $signed(shifter);

endmodule
