// ---------------------------------------------------------------------------
// xprop_tb.sv   Known control outputs after power-up reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module xprop_tb;

    localparam int RESET_CYCLES = 20;
    localparam int CHECK_FROM   = 2;
    localparam int CHECK_CYCLES = 4000;

    // -----------------------------------------------------------------------
    // Board nets
    // -----------------------------------------------------------------------
    logic        core_clk   = 1'b0;
    logic        echo_clk   = 1'b0;
    logic        rst_n      = 1'bx;
    logic        trigger    = 1'b0;
    logic        test_mode  = 1'b0;
    logic        scan_en    = 1'b0;
    logic        spi_clk    = 1'b0;
    logic        spi_cs_n   = 1'b1;
    logic        spi_mosi   = 1'b0;
    logic [11:0] echo_data  = '0;
    logic        echo_valid = 1'b0;
    logic        echo_first = 1'b0;
    wire         spi_miso;
    wire         law_clk;
    wire  [15:0] law_data;
    wire         law_valid;
    wire         irq;
    wire         busy;

    beigel_flp dut (
        .echo_clk   (echo_clk),
        .echo_data  (echo_data),
        .echo_valid (echo_valid),
        .echo_first (echo_first),
        .law_clk    (law_clk),
        .law_data   (law_data),
        .law_valid  (law_valid),
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .trigger    (trigger),
        .spi_clk    (spi_clk),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .irq        (irq),
        .busy       (busy)
    );

    // -----------------------------------------------------------------------
    // Clocks
    // -----------------------------------------------------------------------
    real period_ns = 8.51;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            core_clk = ~core_clk;
        end
    end

    initial begin
        #3.37;
        forever begin
            #5.0;
            echo_clk = ~echo_clk;
        end
    end

    // -----------------------------------------------------------------------
    // Output check
    // -----------------------------------------------------------------------
    bit checking       = 0;
    int checked_cycles = 0;
    int unknown_cycles = 0;

    always @(negedge core_clk) begin
        if (checking) begin
            checked_cycles++;
            if ($isunknown({busy, irq, law_valid, law_clk, spi_miso, law_data})) begin
                unknown_cycles++;
                if (unknown_cycles <= 10) begin
                    $display("ERROR %0.1f ns: unknown output: busy %b irq %b law_valid %b law_clk %b spi_miso %b law_data %b",
                             $realtime, busy, irq, law_valid, law_clk, spi_miso, law_data);
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Power-up sequence
    // -----------------------------------------------------------------------
    // rst_n is unknown while the board supply ramps and is then pulled low.
    // With +no_reset it goes high instead and stays there, which leaves the
    // chip unreset and must fail the check.
    initial begin
        #1.0;
        if ($test$plusargs("no_reset")) rst_n = 1'b1;
        else rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        #(0.41 * period_ns);
        rst_n = 1'b1;

        repeat (CHECK_FROM) @(posedge core_clk);
        checking = 1;
        repeat (CHECK_CYCLES) @(posedge core_clk);
        checking = 0;

        $display("NOTE  outputs checked on %0d core_clk cycles from cycle %0d after reset release, %0d unknown",
                 checked_cycles, CHECK_FROM, unknown_cycles);
        if (checked_cycles == CHECK_CYCLES && unknown_cycles == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d of %0d cycles with an unknown output", unknown_cycles, checked_cycles);
            $error("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #(100.0 * (RESET_CYCLES + CHECK_FROM + CHECK_CYCLES) * period_ns);
        $display("BENCH FAIL: watchdog");
        $error("BENCH FAIL");
        $finish;
    end

endmodule
