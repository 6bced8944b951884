// ---------------------------------------------------------------------------
// law_readout.sv   Law bank reader, prefetch FIFO and law port registers
// ---------------------------------------------------------------------------
module law_readout (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic        abort,
    output logic        busy,
    output logic        done,

    output logic        law_ren,
    output logic [10:0] law_addr,
    input  logic [63:0] law_rdata,

    input  logic        law_clk_div,
    input  logic        law_rst_n,
    input  logic        div_phase,
    output logic [15:0] law_data_out,
    output logic        law_valid_out
);

    localparam int          DEPTH       = 4;
    localparam logic [11:0] FRAME_READS = 12'd2048;
    localparam logic [12:0] LAST_WORD   = 13'd8191;

    typedef enum logic [1:0] {
        IDLE,
        FILL,
        STREAM
    } state_t;

    state_t      state;

    logic [11:0] reads_issued;
    logic        read_next;
    logic [2:0]  reserved;
    logic [2:1]  read_pipe;

    // Every entry is written on a gated clock of its own, which Verilator
    // reports as several drivers of one array.
    /* verilator lint_off MULTIDRIVEN */
    logic [63:0] fifo_word [DEPTH];
    /* verilator lint_on MULTIDRIVEN */
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  fifo_count;
    logic        push;
    logic        pop;
    logic [3:0]  push_entry;

    logic [12:0] word_index;
    logic        final_word;
    logic        load_word;
    logic [63:0] head_word;
    logic [15:0] next_data;
    logic        handoff_valid;
    logic [15:0] handoff_data;
    logic        cut_now;

    // Read scheduling
    // reserved counts FIFO entries plus reads in flight or scheduled, so a
    // read is only placed when its word is sure to find room.
    assign read_next = (state != IDLE) && !abort && (reads_issued != FRAME_READS)
                       && (reserved < 3'(DEPTH));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            law_ren      <= 1'b0;
            law_addr     <= 11'd0;
            reads_issued <= 12'd0;
            reserved     <= 3'd0;
            read_pipe    <= '0;
        end else if (abort || state == IDLE) begin
            law_ren      <= 1'b0;
            reads_issued <= 12'd0;
            reserved     <= 3'd0;
            read_pipe    <= '0;
        end else begin
            law_ren   <= read_next;
            read_pipe <= {read_pipe[1], law_ren};
            if (read_next) begin
                law_addr     <= reads_issued[10:0];
                reads_issued <= reads_issued + 12'd1;
            end
            reserved <= reserved + 3'(read_next) - 3'(pop);
        end
    end

    // Prefetch FIFO
    // The entry to load is decoded a cycle ahead into push_entry, so the
    // enable of each entry's clock gate comes straight from one flop.
    assign push = read_pipe[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_entry <= 4'd0;
        end else if (abort || state == IDLE || !read_pipe[1]) begin
            push_entry <= 4'd0;
        end else begin
            push_entry <= 4'd1 << (write_pointer + 2'(push));
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_fifo_entry
        logic entry_clk;

        clock_gate u_clock_gate (
            .clk        (clk),
            .enable     (push_entry[i]),
            .test_enable(scan_en),
            .gclk       (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                fifo_word[i] <= 64'd0;
            end else begin
                fifo_word[i] <= law_rdata;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            fifo_count    <= 3'd0;
        end else if (abort || state == IDLE) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            fifo_count    <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            fifo_count <= fifo_count + 3'(push) - 3'(pop);
        end
    end

    // Word hand-off
    // The hand-off register loads only at the core edge that ends a cycle
    // with div_phase high (the law_div_clk falling edge), so it is stable for
    // a full core cycle on both sides of every law_div_clk rising edge.
    assign head_word = fifo_word[read_pointer];
    assign next_data = head_word[16*word_index[1:0] +: 16];
    assign load_word = div_phase && (fifo_count != 3'd0)
                       && ((state == STREAM && !final_word)
                           || (state == FILL && fifo_count == 3'(DEPTH)));
    assign pop       = load_word && (word_index[1:0] == 2'd3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            word_index    <= 13'd0;
            final_word    <= 1'b0;
            handoff_valid <= 1'b0;
            handoff_data  <= 16'd0;
            done          <= 1'b0;
        end else if (abort) begin
            state         <= IDLE;
            final_word    <= 1'b0;
            handoff_valid <= 1'b0;
            handoff_data  <= 16'd0;
            done          <= 1'b0;
        end else begin
            done <= 1'b0;

            case (state)
                IDLE: begin
                    if (start) begin
                        state      <= FILL;
                        word_index <= 13'd0;
                        final_word <= 1'b0;
                    end
                end

                FILL: begin
                    if (load_word) begin
                        state <= STREAM;
                    end
                end

                // The frame is done at the law_div_clk edge that launches its
                // last word, so a later abort cannot take back a sent frame.
                STREAM: begin
                    if (!div_phase && final_word) begin
                        state <= IDLE;
                        done  <= 1'b1;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase

            if (div_phase) begin
                handoff_valid <= load_word;
                handoff_data  <= load_word ? next_data : 16'd0;
            end

            if (load_word) begin
                word_index <= word_index + 13'd1;
                if (word_index == LAST_WORD) begin
                    final_word <= 1'b1;
                end
            end
        end
    end

    assign busy = (state != IDLE);

    // Law port registers
    // An abort in a cycle with div_phase low is gated in front of the port
    // registers, so law_valid falls at the next law_div_clk edge. In the other
    // phase the cleared hand-off register is in time. Gating on div_phase low
    // keeps values launched at a law_div_clk rising edge out of the gate, so
    // a zero-delay simulation samples what the silicon samples.
    assign cut_now = abort && !div_phase;

    always_ff @(posedge law_clk_div or negedge law_rst_n) begin
        if (!law_rst_n) begin
            law_valid_out <= 1'b0;
            law_data_out  <= 16'd0;
        end else begin
            law_valid_out <= handoff_valid && !cut_now;
            law_data_out  <= cut_now ? 16'd0 : handoff_data;
        end
    end

endmodule
