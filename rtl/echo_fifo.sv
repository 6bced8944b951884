// ---------------------------------------------------------------------------
// echo_fifo.sv   Dual-clock echo word FIFO with Gray pointers
// ---------------------------------------------------------------------------
module echo_fifo (
    input  logic        scan_en,

    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        write_enable,
    input  logic [48:0] write_word,
    output logic        full,

    input  logic        read_clk,
    input  logic        read_rst_n,
    input  logic        read_enable,
    output logic [48:0] read_word,
    output logic        empty
);

    localparam int DEPTH = 8;

    // Every word is written on a gated clock of its own, which Verilator
    // reports as several drivers of one array.
    /* verilator lint_off MULTIDRIVEN */
    logic [48:0] storage [DEPTH];
    /* verilator lint_on MULTIDRIVEN */

    logic [3:0] write_binary;
    logic [3:0] write_gray;
    logic [3:0] write_binary_next;
    logic [3:0] read_gray_synced;

    logic [3:0] read_binary;
    logic [3:0] read_gray;
    logic [3:0] read_binary_next;
    logic [3:0] write_gray_synced;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    assign write_binary_next = write_binary + 4'd1;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_enable && !full) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_storage
        logic word_enable;
        logic word_clk;

        assign word_enable = write_enable && !full && (write_binary[2:0] == 3'(i));

        clock_gate u_clock_gate (
            .clk        (write_clk),
            .enable     (word_enable),
            .test_enable(scan_en),
            .gclk       (word_clk)
        );

        always_ff @(posedge word_clk or negedge write_rst_n) begin
            if (!write_rst_n) begin
                storage[i] <= '0;
            end else begin
                storage[i] <= write_word;
            end
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_read_pointer_sync
        sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
            .clk  (write_clk),
            .rst_n(write_rst_n),
            .d    (read_gray[i]),
            .q    (read_gray_synced[i])
        );
    end

    assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    for (genvar i = 0; i < 4; i++) begin : g_write_pointer_sync
        sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
            .clk  (read_clk),
            .rst_n(read_rst_n),
            .d    (write_gray[i]),
            .q    (write_gray_synced[i])
        );
    end

    assign empty = (read_gray == write_gray_synced);

    assign read_binary_next = read_binary + 4'd1;

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= '0;
            read_gray   <= '0;
        end else if (read_enable && !empty) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // The storage word is read in the core domain without a synchronizer. It
    // was written at least two read clocks before the synchronized write
    // pointer shows it, and it is not written again until the read pointer
    // has passed it and crossed back.
    assign read_word = storage[read_binary[2:0]];

endmodule
