// ---------------------------------------------------------------------------
// seq_multiplier.sv   Shift-and-add signed multiplier, one bit per cycle
// ---------------------------------------------------------------------------
module seq_multiplier #(
    parameter int A_WIDTH = 17,
    parameter int B_WIDTH = 17
) (
    input  logic                              clk,
    input  logic                              rst_n,

    input  logic                              start,
    input  logic                              abort,
    input  logic signed [A_WIDTH-1:0]         multiplicand,
    input  logic signed [B_WIDTH-1:0]         multiplier,
    output logic                              done,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    localparam int COUNT_WIDTH = $clog2(B_WIDTH + 1);

    logic                       busy;
    logic [A_WIDTH-1:0]         addend;
    logic [A_WIDTH:0]           upper;
    logic [B_WIDTH-1:0]         lower;
    logic                       negative;
    logic [COUNT_WIDTH-1:0]     steps_left;
    logic [A_WIDTH:0]           sum;
    logic [A_WIDTH+B_WIDTH-1:0] magnitude;

    // Magnitude product, sign applied last
    assign sum       = lower[0] ? (upper + {1'b0, addend}) : upper;
    assign magnitude = {upper[A_WIDTH-1:0], lower};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            addend     <= '0;
            upper      <= '0;
            lower      <= '0;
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
                addend     <= multiplicand[A_WIDTH-1] ? A_WIDTH'(-multiplicand) : A_WIDTH'(multiplicand);
                lower      <= multiplier[B_WIDTH-1] ? B_WIDTH'(-multiplier) : B_WIDTH'(multiplier);
                upper      <= '0;
                negative   <= multiplicand[A_WIDTH-1] ^ multiplier[B_WIDTH-1];
                steps_left <= COUNT_WIDTH'(B_WIDTH);
                busy       <= 1'b1;
            end else if (steps_left != '0) begin
                upper      <= {1'b0, sum[A_WIDTH:1]};
                lower      <= {sum[0], lower[B_WIDTH-1:1]};
                steps_left <= steps_left - 1'b1;
                if (steps_left == COUNT_WIDTH'(1)) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // Product holds from done until the next start
    assign product = negative ? -$signed(magnitude) : $signed(magnitude);

endmodule
