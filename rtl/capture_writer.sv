// ---------------------------------------------------------------------------
// capture_writer.sv   Echo FIFO drain and capture bank writes
// ---------------------------------------------------------------------------
module capture_writer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic        abort,
    output logic        done,

    output logic        capture_open,

    output logic        fifo_read,
    input  logic [48:0] fifo_word,
    input  logic        fifo_empty,

    output logic        cap_men,
    output logic        cap_wen,
    output logic [10:0] cap_addr,
    output logic [63:0] cap_din
);

    typedef enum logic [1:0] {
        IDLE,
        SEEK,
        WRITE
    } state_t;

    state_t      state;
    logic        word_valid;
    logic [48:0] word;
    logic [10:0] count;
    logic        accept;

    // FIFO drain
    assign fifo_read = !fifo_empty;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word       <= '0;
        end else begin
            word_valid <= !fifo_empty;
            if (!fifo_empty) begin
                word <= fifo_word;
            end
        end
    end

    // Frame sequence
    // Words ahead of the first tagged word are discarded. They are the tail of
    // an aborted frame or samples of a frame that began before the gate opened.
    assign accept = word_valid && ((state == WRITE) || ((state == SEEK) && word[48]));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            capture_open <= 1'b0;
            count        <= '0;
            done         <= 1'b0;
        end else begin
            done <= 1'b0;
            if (abort) begin
                state        <= IDLE;
                capture_open <= 1'b0;
            end else if (start && (state == IDLE)) begin
                state        <= SEEK;
                capture_open <= 1'b1;
                count        <= '0;
            end else if (accept) begin
                state <= WRITE;
                count <= count + 11'd1;
                if (count == 11'd2047) begin
                    state        <= IDLE;
                    capture_open <= 1'b0;
                    done         <= 1'b1;
                end
            end
        end
    end

    // Capture bank write
    // The word count is the bank address, because element e word w lives at
    // {e[5:4], e[3:0], w}.
    assign cap_men  = accept;
    assign cap_wen  = accept;
    assign cap_addr = count;
    assign cap_din  = {16'h0000, word[47:0]};

endmodule
