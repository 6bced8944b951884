// ---------------------------------------------------------------------------
// echo_capture.sv   Echo input registers, window gate, sample packing
// ---------------------------------------------------------------------------
module echo_capture (
    input  logic        echo_clk,
    input  logic        echo_rst_n,

    input  logic [11:0] echo_data_in,
    input  logic        echo_valid_in,
    input  logic        echo_first_in,

    input  logic        capture_open,

    output logic        fifo_write,
    output logic [48:0] fifo_word,
    input  logic        fifo_full
);

    logic [11:0] data_q;
    logic        valid_q;
    logic        first_q;
    logic        gate_open;
    logic        packing;
    logic [1:0]  slot;
    logic [35:0] partial;
    logic        tag;
    logic        take_first;
    logic        take_sample;

    // Input registers
    always_ff @(posedge echo_clk or negedge echo_rst_n) begin
        if (!echo_rst_n) begin
            data_q  <= '0;
            valid_q <= 1'b0;
            first_q <= 1'b0;
        end else begin
            data_q  <= echo_data_in;
            valid_q <= echo_valid_in;
            first_q <= echo_first_in;
        end
    end

    // Window gate
    sync_2ff #(.RESET_VALUE(1'b0)) u_gate_sync (
        .clk  (echo_clk),
        .rst_n(echo_rst_n),
        .d    (capture_open),
        .q    (gate_open)
    );

    // A sample with echo_first restarts the word at slot 0, so a frame is
    // always aligned to word boundaries even after a torn frame.
    assign take_first  = gate_open && valid_q && first_q;
    assign take_sample = gate_open && valid_q && (packing || first_q);

    // Packing
    always_ff @(posedge echo_clk or negedge echo_rst_n) begin
        if (!echo_rst_n) begin
            packing <= 1'b0;
            slot    <= '0;
            partial <= '0;
            tag     <= 1'b0;
        end else if (!gate_open) begin
            packing <= 1'b0;
            slot    <= '0;
            tag     <= 1'b0;
        end else if (take_first) begin
            packing       <= 1'b1;
            slot          <= 2'd1;
            partial[11:0] <= data_q;
            tag           <= 1'b1;
        end else if (take_sample) begin
            slot <= slot + 2'd1;
            if (slot == 2'd0) begin
                partial[11:0] <= data_q;
            end
            if (slot == 2'd1) begin
                partial[23:12] <= data_q;
            end
            if (slot == 2'd2) begin
                partial[35:24] <= data_q;
            end
            if (slot == 2'd3) begin
                tag <= 1'b0;
            end
        end
    end

    // FIFO write
    // A word that meets a full FIFO is dropped. The reader drains one word per
    // core cycle, which is more than four times the packing rate.
    assign fifo_write = take_sample && !take_first && (slot == 2'd3) && !fifo_full;
    assign fifo_word  = {tag, data_q, partial};

endmodule
