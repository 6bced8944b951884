// ---------------------------------------------------------------------------
// isqrt.sv   Digit-by-digit integer square root, floor
// ---------------------------------------------------------------------------
module isqrt #(
    parameter int RADICAND_WIDTH = 30
) (
    input  logic                        clk,
    input  logic                        rst_n,

    input  logic                        start,
    input  logic                        abort,
    input  logic [RADICAND_WIDTH-1:0]   radicand,
    output logic                        done,
    output logic [RADICAND_WIDTH/2-1:0] root
);

    localparam int ROOT_WIDTH  = RADICAND_WIDTH / 2;
    localparam int COUNT_WIDTH = $clog2(ROOT_WIDTH + 1);

    logic                      busy;
    logic [RADICAND_WIDTH-1:0] shifter;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [ROOT_WIDTH+1:0]     remainder;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [ROOT_WIDTH-1:0]     partial_root;
    logic [COUNT_WIDTH-1:0]    steps_left;
    logic [ROOT_WIDTH+1:0]     widened;
    logic [ROOT_WIDTH+1:0]     trial;
    logic [ROOT_WIDTH+2:0]     difference;
    logic                      fits;

    // One root bit per step, two radicand bits consumed
    assign widened    = {remainder[ROOT_WIDTH-1:0], shifter[RADICAND_WIDTH-1 -: 2]};
    assign trial      = {partial_root, 2'b01};
    assign difference = {1'b0, widened} - {1'b0, trial};
    assign fits       = !difference[ROOT_WIDTH+2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifter      <= '0;
            remainder    <= '0;
            partial_root <= '0;
            steps_left   <= '0;
            busy         <= 1'b0;
            done         <= 1'b0;
            root         <= '0;
        end else begin
            done <= 1'b0;
            if (abort) begin
                steps_left <= '0;
                busy       <= 1'b0;
            end else if (start && !busy) begin
                shifter      <= radicand;
                remainder    <= '0;
                partial_root <= '0;
                steps_left   <= COUNT_WIDTH'(ROOT_WIDTH);
                busy         <= 1'b1;
            end else if (steps_left != '0) begin
                remainder    <= fits ? difference[ROOT_WIDTH+1:0] : widened;
                partial_root <= {partial_root[ROOT_WIDTH-2:0], fits};
                shifter      <= {shifter[RADICAND_WIDTH-3:0], 2'b00};
                steps_left   <= steps_left - 1'b1;
                if (steps_left == COUNT_WIDTH'(1)) begin
                    root <= {partial_root[ROOT_WIDTH-2:0], fits};
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

endmodule
