// ---------------------------------------------------------------------------
// timing_tb.sv   Layout netlist runs with annotated delays
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module timing_tb;

    import beigel_flp_tb_pkg::*;

    // -----------------------------------------------------------------------
    // Clocks and port budgets
    // -----------------------------------------------------------------------
    // The periods and budgets are those of the functional and shift
    // constraints. +budget=late drives every input at the end of its input
    // delay and strobes every output at the end of its output delay, for
    // setup. +budget=early drives inputs at the start of the window and
    // strobes outputs at the next capture edge, for hold.
    localparam real ECHO_PERIOD_NS  = 10.0;
    localparam real SPI_PERIOD_NS   = 50.0;
    localparam real SHIFT_PERIOD_NS = 50.0;

    localparam real ECHO_INPUT_LATE_NS    = 4.5;
    localparam real ECHO_INPUT_EARLY_NS   = 1.0;
    localparam real SPI_INPUT_LATE_NS     = 20.0;
    localparam real SPI_INPUT_EARLY_NS    = 0.0;
    localparam real SPI_OUTPUT_LATE_NS    = 20.0;
    localparam real SPI_OUTPUT_EARLY_NS   = 0.0;
    localparam real LAW_OUTPUT_LATE_NS    = 7.7;
    localparam real LAW_OUTPUT_EARLY_NS   = 0.0;
    localparam real TESTER_INPUT_LATE_NS  = 10.0;
    localparam real TESTER_INPUT_EARLY_NS = 0.0;
    localparam real TESTER_OUTPUT_LATE_NS = 10.0;
    localparam real TESTER_OUTPUT_EARLY_NS = 0.0;

    // The netlist settles from unknown with rst_n low before any clock runs,
    // so that no timing check sees the start-up transitions.
    localparam real SETTLE_NS      = 200.0;
    localparam int  RESET_CYCLES   = 20;
    localparam int  CHECK_FROM     = 2;
    localparam real POLL_NS        = 100.0;

    string budget;
    bit    late;
    real   echo_input_ns;
    real   spi_input_ns;
    real   spi_output_ns;
    real   law_output_ns;
    real   tester_input_ns;
    real   tester_output_ns;

    // -----------------------------------------------------------------------
    // Board nets
    // -----------------------------------------------------------------------
    logic        core_clk  = 1'b0;
    logic        echo_clk  = 1'b0;
    logic        rst_n     = 1'bx;
    logic        trigger   = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en   = 1'b0;
    logic        spi_clk   = 1'b0;
    logic        spi_cs_n;
    logic        spi_mosi;
    logic        spi_miso;
    logic [11:0] echo_data;
    logic        echo_valid;
    logic        echo_first;
    logic        law_clk;
    logic [15:0] law_data;
    logic        law_valid;
    logic        irq;
    logic        busy;

    // Scan data enters on echo_data[3:0], which the echo source drives in
    // the mission runs
    logic [11:0] source_data;
    logic        source_valid;
    logic        source_first;
    logic [3:0]  scan_in = '0;
    bit          scanning = 0;

    assign echo_data  = scanning ? {8'b0, scan_in} : source_data;
    assign echo_valid = scanning ? 1'b0 : source_valid;
    assign echo_first = scanning ? 1'b0 : source_first;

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
    // Board models
    // -----------------------------------------------------------------------
    // The models keep their own timing, so each sees a copy of its clock
    // that is shifted to put its edges at the budget. The echo source
    // changes its outputs on the falling edge of its clock.
    logic source_clk   = 1'b0;
    logic host_clk;
    logic host_miso;
    logic monitor_clk  = 1'b0;
    bit   monitor_on   = 0;

    real  source_shift_ns;
    real  host_shift_ns;
    real  miso_shift_ns;
    real  miso_strobe_ns;
    real  law_strobe_ns;

    always @(echo_clk) source_clk <= #(source_shift_ns) echo_clk;
    always @(host_clk) spi_clk    <= #(host_shift_ns) host_clk;
    always @(spi_miso) host_miso  <= #(miso_shift_ns) spi_miso;

    // The monitor samples on its falling edge, which is placed at the law
    // strobe after each rising edge of law_clk at the pad.
    always @(posedge law_clk) begin
        monitor_clk <= #0.001 1'b1;
        monitor_clk <= #(law_strobe_ns) 1'b0;
    end

    spi_host u_spi (
        .spi_clk  (host_clk),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (host_miso)
    );

    echo_source u_echo (
        .echo_clk   (source_clk),
        .echo_data  (source_data),
        .echo_valid (source_valid),
        .echo_first (source_first)
    );

    law_monitor u_law (
        .law_clk   (monitor_clk),
        .law_valid (law_valid),
        .law_data  (law_data),
        .enable    (monitor_on)
    );

    // -----------------------------------------------------------------------
    // Clocks
    // -----------------------------------------------------------------------
    real shift_period_ns = SHIFT_PERIOD_NS;
    bit  clocks_on       = 0;
    real core_half_ns;

    initial begin
        wait (clocks_on);
        forever begin
            #(core_half_ns);
            core_clk = ~core_clk;
        end
    end

    always @(posedge core_clk) core_cycle++;

    initial begin
        wait (clocks_on);
        #3.37;
        forever begin
            #(ECHO_PERIOD_NS / 2.0);
            if (!test_mode) echo_clk = ~echo_clk;
        end
    end

    // -----------------------------------------------------------------------
    // Control outputs
    // -----------------------------------------------------------------------
    bit outputs_checked = 0;
    int outputs_seen    = 0;

    always @(negedge core_clk) begin
        if (outputs_checked) begin
            outputs_seen++;
            if ($isunknown({busy, irq, law_valid, law_clk, spi_miso, law_data})) begin
                fail($sformatf("unknown output: busy %b irq %b law_valid %b law_clk %b spi_miso %b law_data %b",
                               busy, irq, law_valid, law_clk, spi_miso, law_data));
            end
        end
    end

    // -----------------------------------------------------------------------
    // Domain resets
    // -----------------------------------------------------------------------
    // The bypass mux of each synchronizer drives its domain's reset.
    wire core_reset_n   = dut.\u_core/u_clock_reset/u_core_rst_sync/u_bypass/u_cell .X;
    wire echo_reset_n   = dut.\u_core/u_clock_reset/u_echo_rst_sync/u_bypass/u_cell .X;
    wire law_reset_n    = dut.\u_core/u_clock_reset/u_law_rst_sync/u_bypass/u_cell .X;
    wire serial_reset_n = dut.\u_core/u_spi/u_reset_bypass/u_cell .X;

    realtime release_time = 0.0;
    bit      released [4];
    string   domain_name [4] = '{"core", "echo", "law", "SPI serial"};

    task automatic note_release(input int domain);
        if (release_time > 0.0 && !released[domain]) begin
            released[domain] = 1;
            note($sformatf("%s reset released %0.2f ns after rst_n rose", domain_name[domain],
                           $realtime - release_time));
        end
    endtask

    always @(posedge core_reset_n)   note_release(0);
    always @(posedge echo_reset_n)   note_release(1);
    always @(posedge law_reset_n)    note_release(2);
    always @(posedge serial_reset_n) note_release(3);

    // -----------------------------------------------------------------------
    // Common steps
    // -----------------------------------------------------------------------
    task automatic wait_cycles(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    // rst_n is low from the start and released away from the core clock
    // edges, as an asynchronous board reset would be. Every domain must be
    // out of reset a few of its clocks later.
    task automatic power_up();
        #1.0;
        rst_n = 1'b0;
        #(SETTLE_NS);
        clocks_on = 1;
        wait_cycles(RESET_CYCLES);
        #(0.41 * period_ns);
        rst_n = 1'b1;
        release_time = $realtime;
        wait_cycles(CHECK_FROM);
        outputs_checked = 1;
        wait_cycles(8);
        u_spi.pulse_select();
        foreach (released[domain]) begin
            if (!released[domain]) fail($sformatf("%s reset not released", domain_name[domain]));
        end
        if (core_reset_n !== 1'b1 || echo_reset_n !== 1'b1 || law_reset_n !== 1'b1) begin
            fail($sformatf("domain resets core %b echo %b law %b after the release",
                           core_reset_n, echo_reset_n, law_reset_n));
        end
    endtask

    // -----------------------------------------------------------------------
    // Run: reset release and first frame
    // -----------------------------------------------------------------------
    // +search_cycles=N ends the run N core cycles into the search, before
    // any law word leaves, where the whole frame takes too long.
    int     law_words        = 64;
    int     search_cycles    = 0;
    longint first_word_cycle = 0;
    longint search_cycle     = 0;

    always @(posedge law_valid) begin
        if (monitor_on && first_word_cycle == 0) begin
            first_word_cycle = core_cycle;
            note($sformatf("first law word at core cycle %0d", core_cycle));
        end
    end

    // busy falls when the front hands the frame to the search.
    always @(negedge busy) begin
        if (u_law.expected_case.size() > 0 && search_cycle == 0) begin
            search_cycle = core_cycle;
            note($sformatf("search started at core cycle %0d", core_cycle));
        end
    end

    task automatic start_frame(input int case_index);
        realtime trigger_time;
        bit      accepted;

        while (busy !== 1'b0) #(20.0);
        @(posedge core_clk);
        #(0.17 * period_ns);
        trigger_time = $realtime;
        fork
            begin
                trigger = 1'b1;
                #60.0;
                trigger = 1'b0;
            end
        join_none
        accepted = 0;
        repeat (12) begin
            @(posedge core_clk);
            if (busy === 1'b1) accepted = 1;
        end
        if (!accepted) begin
            fail("trigger with busy low was not taken (busy stayed low)");
            return;
        end
        u_law.expect_frame(case_index);
        fork
            begin
                #(trigger_time + 1200.0 - $realtime);
                u_echo.send_frame(case_index, 1);
                note($sformatf("echo windows sent by core cycle %0d", core_cycle));
            end
        join_none
        note($sformatf("trigger taken at %0.1f ns", trigger_time));
    endtask

    task automatic run_frame();
        void'($value$plusargs("law_words=%d", law_words));
        void'($value$plusargs("search_cycles=%d", search_cycles));
        if (!load_case(0, "flat")) return;

        power_up();
        monitor_on = 1;

        u_spi.expect_word(REG_ID,     ID_VALUE, "ID after reset");
        u_spi.expect_word(REG_STATUS, 32'h1,    "STATUS after reset");
        if (busy !== 1'b1 || irq !== 1'b0 || law_valid !== 1'b0) begin
            fail($sformatf("after reset: busy %b irq %b law_valid %b", busy, irq, law_valid));
        end

        u_spi.write_word(REG_VELOCITY_RATIO, velocity_ratio[0]);
        u_spi.write_word(REG_RANGE_SCALE,    range_scale[0]);
        u_spi.write_word(REG_DELAY_SCALE,    delay_scale[0]);
        u_spi.write_word(REG_IRQ_ENABLE,     32'h0);
        u_spi.expect_word(REG_DELAY_SCALE, delay_scale[0] & 32'hFF_FFFF, "DELAY_SCALE");
        for (int word = 0; word < GEOMETRY_WORDS; word++) begin
            u_spi.write_word(GEOMETRY_BASE + 9'(word), geometry[0][word]);
        end
        for (int word = 0; word < GEOMETRY_WORDS; word += 51) begin
            u_spi.expect_word(GEOMETRY_BASE + 9'(word), geometry[0][word], "geometry word");
        end
        u_spi.write_word(REG_CONTROL, CONTROL_RUN);
        note("configured and geometry loaded");

        start_frame(0);
        if (search_cycles > 0) begin
            while (search_cycle == 0 || core_cycle < search_cycle + search_cycles) begin
                if (error_count > 0) return;
                #(POLL_NS);
            end
            note($sformatf("run cut %0d core cycles into the search, no law word compared", core_cycle - search_cycle));
            return;
        end
        while (u_law.words_checked < law_words && error_count == 0) #(POLL_NS);
        @(negedge monitor_clk);
        note($sformatf("%0d law words compared", u_law.words_checked));
    endtask

    // -----------------------------------------------------------------------
    // Run: memory BIST
    // -----------------------------------------------------------------------
    // The March test runs over every macro in turn and sets a fail bit per
    // macro, which BIST_RESULT takes when the test ends.
    localparam int BIST_LIMIT_CYCLES = 60000;

    task automatic run_bist();
        longint start_cycle;

        power_up();
        u_spi.write_word(REG_IRQ_ENABLE, 32'h8);
        u_spi.write_word(REG_CONTROL, CONTROL_RUN | CONTROL_BIST_START);
        start_cycle = core_cycle;
        u_spi.expect_masked(REG_STATUS, 32'h100, 32'h100, "BIST_RUNNING");
        while (irq !== 1'b1 && core_cycle - start_cycle < BIST_LIMIT_CYCLES) #(POLL_NS);
        if (irq !== 1'b1) begin
            fail($sformatf("BIST_DONE not seen within %0d core cycles", BIST_LIMIT_CYCLES));
            return;
        end
        note($sformatf("BIST finished %0d core cycles after BIST_START", core_cycle - start_cycle));
        u_spi.expect_masked(REG_STATUS, 32'h108, 32'h8, "STATUS after BIST");
        u_spi.expect_word(REG_BIST_RESULT, 32'h0, "BIST_RESULT");
    endtask

    // -----------------------------------------------------------------------
    // Run: scan shift
    // -----------------------------------------------------------------------
    // Each chain takes a walking 1 and then a random word longer than the
    // chain. The tester drives and strobes against core_clk at the shift
    // period: the bit for shift edge n is driven after edge n - 1, and the
    // output that edge n launches is strobed before edge n + 1.
    localparam int CHAINS       = 4;
    localparam int WALK_TAIL    = 8;
    localparam int RANDOM_EXTRA = 64;
    localparam int MAX_BITS     = 16384;

    int length [CHAINS];
    int pattern_bits [CHAINS];
    bit pattern [CHAINS][MAX_BITS];
    int mismatches [CHAINS];
    int walk_out [CHAINS];
    int shift_edges  = 0;
    int total_shifts = 0;
    int strobes      = 0;

    function automatic bit stimulus(int chain, int shift);
        return shift < pattern_bits[chain] ? pattern[chain][shift] : 1'b0;
    endfunction

    task automatic drive_scan_in(input int shift);
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus(chain, shift);
    endtask

    task automatic strobe_scan_out(input int shift);
        strobes++;
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic expected;
            logic seen;
            expected = shift >= length[chain] ? stimulus(chain, shift - length[chain]) : 1'b0;
            seen     = law_data[chain];
            if (seen === 1'b1 && walk_out[chain] < 0) walk_out[chain] = shift;
            if (seen !== expected) begin
                mismatches[chain]++;
                if (mismatches[chain] <= 5) begin
                    fail($sformatf("chain %0d after %0d shifts: scan_out %b, expected %b",
                                   chain, shift, seen, expected));
                end
            end
        end
    endtask

    always @(posedge core_clk) begin
        if (scanning && shift_edges < total_shifts) begin
            shift_edges++;
            fork
                automatic int shift = shift_edges;
                begin
                    #(tester_input_ns);
                    drive_scan_in(shift);
                end
                begin
                    #(shift_period_ns - tester_output_ns);
                    strobe_scan_out(shift);
                end
            join_none
        end
    end

    task automatic run_scan();
        int given;

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d_flops=%%d", chain), given)) given = 0;
            length[chain]       = given;
            pattern_bits[chain] = 1 + length[chain] + WALK_TAIL + length[chain] + RANDOM_EXTRA;
            if (length[chain] <= 0 || pattern_bits[chain] > MAX_BITS) begin
                fail($sformatf("chain %0d length %0d missing or too long", chain, length[chain]));
                return;
            end
            for (int position = 0; position < pattern_bits[chain]; position++) begin
                if (position == 0) pattern[chain][position] = 1'b1;
                else if (position <= length[chain] + WALK_TAIL) pattern[chain][position] = 1'b0;
                else pattern[chain][position] = $urandom & 1;
            end
            if (pattern_bits[chain] + length[chain] > total_shifts) total_shifts = pattern_bits[chain] + length[chain];
            mismatches[chain] = 0;
            walk_out[chain]   = -1;
        end

        // scan_en rises inside the reset, so that no capture edge comes
        // between the reset and the first shift and every flop starts at 0.
        test_mode = 1'b1;
        #1.0;
        rst_n = 1'b0;
        #(SETTLE_NS);
        clocks_on = 1;
        wait_cycles(10);
        #(tester_input_ns);
        scan_en = 1'b1;
        @(posedge core_clk);
        #(tester_input_ns);
        rst_n = 1'b1;
        scanning = 1;
        drive_scan_in(0);

        wait (shift_edges == total_shifts);
        #(2.0 * shift_period_ns);
        for (int chain = 0; chain < CHAINS; chain++) begin
            note($sformatf("chain %0d: %0d flops listed, walking 1 out after %0d shifts, %0d of %0d bits wrong",
                           chain, length[chain], walk_out[chain], mismatches[chain], strobes));
            if (walk_out[chain] != length[chain]) fail($sformatf("chain %0d: walking 1 out after %0d shifts", chain, walk_out[chain]));
        end
        if (strobes != total_shifts) fail($sformatf("%0d of %0d shifts strobed", strobes, total_shifts));
    endtask

    // -----------------------------------------------------------------------
    // Run selection
    // -----------------------------------------------------------------------
    string   run_name;
    realtime time_limit;

    initial begin
        if (!$value$plusargs("run=%s", run_name)) run_name = "frame";
        if (!$value$plusargs("budget=%s", budget)) budget = "late";
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.51;
        if (budget != "late" && budget != "early") begin
            fail($sformatf("unknown budget %s", budget));
            finish_bench();
        end
        late = budget == "late";

        echo_input_ns    = late ? ECHO_INPUT_LATE_NS    : ECHO_INPUT_EARLY_NS;
        spi_input_ns     = late ? SPI_INPUT_LATE_NS     : SPI_INPUT_EARLY_NS;
        spi_output_ns    = late ? SPI_OUTPUT_LATE_NS    : SPI_OUTPUT_EARLY_NS;
        law_output_ns    = late ? LAW_OUTPUT_LATE_NS    : LAW_OUTPUT_EARLY_NS;
        tester_input_ns  = late ? TESTER_INPUT_LATE_NS  : TESTER_INPUT_EARLY_NS;
        tester_output_ns = late ? TESTER_OUTPUT_LATE_NS : TESTER_OUTPUT_EARLY_NS;

        // The host changes spi_mosi on its falling edge and samples spi_miso
        // just before its rising edge. Its clock reaches the chip later by
        // the shift that puts spi_mosi at the input budget, and spi_miso
        // reaches it later by what remains to the output strobe. The early
        // strobe would lie at the next edge, before the host's own sample,
        // so there spi_miso is strobed half a period after it is launched.
        host_shift_ns   = SPI_PERIOD_NS / 2.0 - spi_input_ns;
        miso_strobe_ns  = SPI_PERIOD_NS - spi_output_ns;
        miso_shift_ns   = SPI_PERIOD_NS - host_shift_ns - miso_strobe_ns;
        if (miso_shift_ns < 0.0) begin
            miso_shift_ns  = 0.0;
            miso_strobe_ns = SPI_PERIOD_NS - host_shift_ns;
        end
        source_shift_ns = echo_input_ns + ECHO_PERIOD_NS / 2.0;
        law_strobe_ns   = 2.0 * period_ns - law_output_ns;
        core_half_ns    = (run_name == "scan" ? shift_period_ns : period_ns) / 2.0;

        case (run_name)
            "frame": time_limit = 5.0e6;
            "bist":  time_limit = 1.0e6;
            "scan":  time_limit = 1.0e6;
            default: time_limit = 1.0e3;
        endcase
        fork
            begin
                #(time_limit);
                fail($sformatf("watchdog: run %s not finished after %0.0f us", run_name, time_limit / 1000.0));
                finish_bench();
            end
        join_none

        note($sformatf("run %s, %s budgets, core_clk period %0.3f ns", run_name, budget,
                       2.0 * core_half_ns));
        if (run_name == "scan") begin
            note($sformatf("tester inputs %0.1f ns after core_clk, outputs strobed %0.1f ns after it",
                           tester_input_ns, shift_period_ns - tester_output_ns));
        end else begin
            note($sformatf("echo inputs %0.1f ns after echo_clk, SPI inputs %0.1f ns after spi_clk",
                           echo_input_ns, spi_input_ns));
            note($sformatf("spi_miso strobed %0.1f ns and law port %0.2f ns after their clock edges",
                           miso_strobe_ns, law_strobe_ns));
        end

        case (run_name)
            "frame": run_frame();
            "bist":  run_bist();
            "scan":  run_scan();
            default: fail($sformatf("unknown run %s", run_name));
        endcase
        finish_bench();
    end

    task automatic finish_bench();
        if (outputs_checked) note($sformatf("%0d core cycles, control outputs checked on %0d", core_cycle, outputs_seen));
        else note($sformatf("%0d core cycles", core_cycle));
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", error_count);
            $error("BENCH FAIL");
        end
        $finish;
    endtask

endmodule
