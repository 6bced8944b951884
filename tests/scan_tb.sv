// ---------------------------------------------------------------------------
// scan_tb.sv   Shift test of the four scan chains
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_tb;

    localparam int  CHAINS       = 4;
    localparam real SHIFT_NS     = 50.0;
    localparam int  RESET_CYCLES = 10;
    localparam int  WALK_TAIL    = 8;
    localparam int  RANDOM_EXTRA = 64;

    // -----------------------------------------------------------------------
    // Board nets
    // -----------------------------------------------------------------------
    logic        core_clk   = 1'b0;
    logic        rst_n      = 1'b1;
    logic        test_mode  = 1'b1;
    logic        scan_en    = 1'b0;
    logic [11:0] echo_data  = '0;
    wire  [15:0] law_data;
    wire         law_clk;
    wire         law_valid;
    wire         spi_miso;
    wire         irq;
    wire         busy;

    beigel_flp dut (
        .echo_clk   (1'b0),
        .echo_data  (echo_data),
        .echo_valid (1'b0),
        .echo_first (1'b0),
        .law_clk    (law_clk),
        .law_data   (law_data),
        .law_valid  (law_valid),
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .trigger    (1'b0),
        .spi_clk    (1'b0),
        .spi_cs_n   (1'b1),
        .spi_mosi   (1'b0),
        .spi_miso   (spi_miso),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .irq        (irq),
        .busy       (busy)
    );

    // -----------------------------------------------------------------------
    // Shift clock
    // -----------------------------------------------------------------------
    initial begin
        forever begin
            #(SHIFT_NS / 2.0);
            core_clk = ~core_clk;
        end
    end

    // -----------------------------------------------------------------------
    // Patterns
    // -----------------------------------------------------------------------
    // Each chain takes a walking 1 and then a random word longer than the
    // chain, followed by zeros until the random word is out.
    localparam int MAX_BITS = 16384;

    int length [CHAINS];
    int pattern_bits [CHAINS];
    bit pattern [CHAINS][MAX_BITS];
    int total_cycles = 0;

    function automatic bit stimulus(int chain, int cycle);
        return cycle < pattern_bits[chain] ? pattern[chain][cycle] : 1'b0;
    endfunction

    // -----------------------------------------------------------------------
    // Run
    // -----------------------------------------------------------------------
    int errors = 0;
    int given;
    int mismatches [CHAINS];
    int walk_out [CHAINS];

    initial begin
        if (!$value$plusargs("chain0_flops=%d", given)) given = 0;
        length[0] = given;
        if (!$value$plusargs("chain1_flops=%d", given)) given = 0;
        length[1] = given;
        if (!$value$plusargs("chain2_flops=%d", given)) given = 0;
        length[2] = given;
        if (!$value$plusargs("chain3_flops=%d", given)) given = 0;
        length[3] = given;
        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern_bits[chain] = 1 + length[chain] + WALK_TAIL + length[chain] + RANDOM_EXTRA;
            if (length[chain] <= 0 || pattern_bits[chain] > MAX_BITS) begin
                $display("ERROR: chain %0d length %0d missing or too long", chain, length[chain]);
                $display("BENCH FAIL");
                $error("BENCH FAIL");
                $finish;
            end
            for (int bit_index = 0; bit_index < pattern_bits[chain]; bit_index++) begin
                if (bit_index == 0) pattern[chain][bit_index] = 1'b1;
                else if (bit_index <= length[chain] + WALK_TAIL) pattern[chain][bit_index] = 1'b0;
                else pattern[chain][bit_index] = $urandom & 1;
            end
            if (pattern_bits[chain] + length[chain] > total_cycles) total_cycles = pattern_bits[chain] + length[chain];
            mismatches[chain] = 0;
            walk_out[chain]   = -1;
        end

        // scan_en rises inside the reset, so that no capture edge comes
        // between the reset and the first shift and every flop starts at 0.
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        scan_en = 1'b1;
        @(negedge core_clk);
        rst_n = 1'b1;

        // Inputs change on the falling edge and outputs are sampled just
        // before the rising one, after cycle shifts.
        for (int cycle = 0; cycle < total_cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) echo_data[chain] = stimulus(chain, cycle);
            @(posedge core_clk);
            @(negedge core_clk);
            #(SHIFT_NS / 2.0 - 1.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                logic expected;
                logic seen;
                int   shifted;
                shifted  = cycle + 1;
                expected = shifted >= length[chain] ? stimulus(chain, shifted - length[chain]) : 1'b0;
                seen     = law_data[chain];
                if (seen === 1'b1 && walk_out[chain] < 0) walk_out[chain] = shifted;
                if (seen !== expected) begin
                    mismatches[chain]++;
                    if (mismatches[chain] <= 5) begin
                        $display("ERROR %0.1f ns: chain %0d after %0d shifts: scan_out %b, expected %b",
                                 $realtime, chain, shifted, seen, expected);
                    end
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("NOTE  chain %0d: %0d flops listed, walking 1 out after %0d shifts, %0d of %0d bits wrong",
                     chain, length[chain], walk_out[chain], mismatches[chain], total_cycles);
            if (mismatches[chain] != 0 || walk_out[chain] != length[chain]) errors++;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d chains wrong", errors);
            $error("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #(SHIFT_NS * 40000.0);
        $display("BENCH FAIL: watchdog");
        $error("BENCH FAIL");
        $finish;
    end

endmodule
