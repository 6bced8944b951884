// ---------------------------------------------------------------------------
// mbist_tb.sv   March C- run over all macros, clean and faulty
// ---------------------------------------------------------------------------
`timescale 1ns / 10ps

module mbist_tb;

    localparam real  PERIOD     = 8.51;
    localparam int   RUN_CYCLES = 48677;
    localparam int   ACCESSES   = 48640;

    logic         clk;
    logic         rst_n;
    logic         scan_en;
    logic         start;
    logic         busy;
    logic         done;
    logic [10:0]  fail;
    logic [10:0]  bist_en;
    logic [10:0]  bist_men;
    logic         bist_wen;
    logic         bist_ren;
    logic [8:0]   bist_addr;
    logic [63:0]  bist_din;
    logic [255:0] capture_rdata;
    logic [255:0] law_rdata;
    logic [31:0]  profile0_rdata;
    logic [31:0]  profile1_rdata;
    logic [31:0]  geometry_rdata;
    logic [63:0]  capture_word;
    logic [63:0]  law_word;

    int           errors;
    int           cycle;
    int           access_count;
    int           fault_macro;
    int           fault_word;
    int           fault_bit;
    logic         fault_value;
    logic [10:0]  en_history [1:3];
    logic [10:0]  men_history [1:3];

    typedef struct packed {
        logic [3:0] macro;
        logic [8:0] address;
        logic       write;
        logic       data;
    } access_t;

    access_t      expected_accesses [$];

    // Clock and reset
    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2.0) clk = !clk;
    end

    // Device under test
    mbist u_mbist (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .start         (start),
        .busy          (busy),
        .done          (done),
        .fail          (fail),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_din      (bist_din),
        .capture_rdata (capture_rdata),
        .profile0_rdata(profile0_rdata),
        .profile1_rdata(profile1_rdata),
        .geometry_rdata(geometry_rdata),
        .law_rdata     (law_rdata)
    );

    // Memories
    sram_bank u_capture (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .men        (1'b0),
        .wen        (1'b0),
        .ren        (1'b0),
        .addr       (11'd0),
        .din        (64'd0),
        .rdata      (capture_word),
        .bist_en    (bist_en[3:0]),
        .bist_men   (bist_men[3:0]),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din),
        .macro_rdata(capture_rdata)
    );

    sram_macro #(.WORDS(256)) u_profile0 (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .men      (1'b0),
        .wen      (1'b0),
        .ren      (1'b0),
        .addr     (8'd0),
        .din      (32'd0),
        .rdata    (profile0_rdata),
        .bist_en  (bist_en[4]),
        .bist_men (bist_men[4]),
        .bist_wen (bist_wen),
        .bist_ren (bist_ren),
        .bist_addr(bist_addr[7:0]),
        .bist_din (bist_din[31:0])
    );

    sram_macro #(.WORDS(256)) u_profile1 (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .men      (1'b0),
        .wen      (1'b0),
        .ren      (1'b0),
        .addr     (8'd0),
        .din      (32'd0),
        .rdata    (profile1_rdata),
        .bist_en  (bist_en[5]),
        .bist_men (bist_men[5]),
        .bist_wen (bist_wen),
        .bist_ren (bist_ren),
        .bist_addr(bist_addr[7:0]),
        .bist_din (bist_din[31:0])
    );

    sram_macro #(.WORDS(256)) u_geometry (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .men      (1'b0),
        .wen      (1'b0),
        .ren      (1'b0),
        .addr     (8'd0),
        .din      (32'd0),
        .rdata    (geometry_rdata),
        .bist_en  (bist_en[6]),
        .bist_men (bist_men[6]),
        .bist_wen (bist_wen),
        .bist_ren (bist_ren),
        .bist_addr(bist_addr[7:0]),
        .bist_din (bist_din[31:0])
    );

    sram_bank u_law (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .men        (1'b0),
        .wen        (1'b0),
        .ren        (1'b0),
        .addr       (11'd0),
        .din        (64'd0),
        .rdata      (law_word),
        .bist_en    (bist_en[10:7]),
        .bist_men   (bist_men[10:7]),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din),
        .macro_rdata(law_rdata)
    );

    // Fault injection
    // A stuck bit is written back into the array model after every edge.
    always @(negedge clk) begin
        if (fault_macro >= 0) begin
            case (fault_macro)
                0:  u_capture.g_macro[0].u_sram.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
                1:  u_capture.g_macro[1].u_sram.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
                2:  u_capture.g_macro[2].u_sram.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
                3:  u_capture.g_macro[3].u_sram.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
                4:  u_profile0.g_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
                5:  u_profile1.g_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
                6:  u_geometry.g_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
                7:  u_law.g_macro[0].u_sram.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
                8:  u_law.g_macro[1].u_sram.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
                9:  u_law.g_macro[2].u_sram.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
                10: u_law.g_macro[3].u_sram.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
                default: ;
            endcase
        end
    end

    // Enable sequencing checks
    // bist_en of a macro may rise only one cycle or more before its first
    // access and fall only two cycles or more after its last access.
    always @(posedge clk) begin
        if (rst_n) begin
            cycle <= cycle + 1;
            access_count <= access_count + $countones(bist_men);
            en_history[1]  <= bist_en;
            en_history[2]  <= en_history[1];
            en_history[3]  <= en_history[2];
            men_history[1] <= bist_men;
            men_history[2] <= men_history[1];
            men_history[3] <= men_history[2];
            if ($countones(bist_en) > 1) begin
                $error("more than one macro enabled: %b", bist_en);
                errors++;
            end
            if ((bist_men & ~bist_en) != 0) begin
                $error("access to a macro without bist_en: men %b en %b", bist_men, bist_en);
                errors++;
            end
            if (bist_wen && bist_ren) begin
                $error("write and read in one cycle");
                errors++;
            end
            for (int i = 0; i < 11; i++) begin
                if (bist_en[i] && !en_history[1][i] && bist_men[i]) begin
                    $error("macro %0d accessed in the cycle bist_en rose", i);
                    errors++;
                end
                if (!bist_en[i] && en_history[1][i] && (men_history[1][i] || men_history[2][i])) begin
                    $error("macro %0d bist_en fell within two cycles of an access", i);
                    errors++;
                end
            end
        end
    end

    // Expected March C- stream
    task automatic build_expected();
        int words;
        expected_accesses.delete();
        for (int m = 0; m < 11; m++) begin
            words = (m >= 4 && m <= 6) ? 256 : 512;
            for (int a = 0; a < words; a++) begin
                expected_accesses.push_back('{4'(m), 9'(a), 1'b1, 1'b0});
            end
            for (int a = 0; a < words; a++) begin
                expected_accesses.push_back('{4'(m), 9'(a), 1'b0, 1'b0});
                expected_accesses.push_back('{4'(m), 9'(a), 1'b1, 1'b1});
            end
            for (int a = 0; a < words; a++) begin
                expected_accesses.push_back('{4'(m), 9'(a), 1'b0, 1'b1});
                expected_accesses.push_back('{4'(m), 9'(a), 1'b1, 1'b0});
            end
            for (int a = words - 1; a >= 0; a--) begin
                expected_accesses.push_back('{4'(m), 9'(a), 1'b0, 1'b0});
                expected_accesses.push_back('{4'(m), 9'(a), 1'b1, 1'b1});
            end
            for (int a = words - 1; a >= 0; a--) begin
                expected_accesses.push_back('{4'(m), 9'(a), 1'b0, 1'b1});
                expected_accesses.push_back('{4'(m), 9'(a), 1'b1, 1'b0});
            end
            for (int a = 0; a < words; a++) begin
                expected_accesses.push_back('{4'(m), 9'(a), 1'b0, 1'b0});
            end
        end
    endtask

    // Access stream check
    // Read data is checked through fail, so only the read's pattern matters.
    always @(posedge clk) begin
        if (rst_n && bist_men != 0) begin
            access_t actual;
            access_t expected;
            actual.macro   = 4'($clog2(bist_men));
            actual.address = bist_addr;
            actual.write   = bist_wen;
            actual.data    = bist_din[0];
            if (expected_accesses.size() == 0) begin
                $error("unexpected access %p", actual);
                errors++;
            end else begin
                expected = expected_accesses.pop_front();
                if (actual != expected || (bist_din != {64{bist_din[0]}}) || (bist_ren == bist_wen)) begin
                    $error("access %p, expected %p", actual, expected);
                    errors++;
                end
            end
        end
    end

    // Run helper
    task automatic run_bist(input int expect_fail, input string label);
        int start_cycle;
        int stop_cycle;
        int done_pulses;
        int first_access;
        build_expected();
        @(negedge clk);
        start = 1'b1;
        start_cycle  = cycle;
        first_access = access_count;
        @(negedge clk);
        start = 1'b0;
        if (!busy) begin
            $error("%s: busy not raised", label);
            errors++;
        end
        done_pulses = 0;
        while (done_pulses == 0) begin
            @(negedge clk);
            if (cycle - start_cycle > RUN_CYCLES + 100) begin
                $error("%s: no done pulse", label);
                errors++;
                break;
            end
            if (done) begin
                done_pulses++;
                stop_cycle = cycle;
            end
        end
        @(negedge clk);
        if (done) begin
            $error("%s: done longer than one cycle", label);
            errors++;
        end
        if (busy) begin
            $error("%s: busy after done", label);
            errors++;
        end
        $display("%s: %0d cycles from start to done, %0d accesses, fail %b",
                 label, stop_cycle - start_cycle, access_count - first_access, fail);
        if (stop_cycle - start_cycle != RUN_CYCLES) begin
            $error("%s: run took %0d cycles, expected %0d", label, stop_cycle - start_cycle, RUN_CYCLES);
            errors++;
        end
        if (access_count - first_access != ACCESSES) begin
            $error("%s: %0d accesses, expected %0d", label, access_count - first_access, ACCESSES);
            errors++;
        end
        if (expected_accesses.size() != 0) begin
            $error("%s: %0d accesses missing", label, expected_accesses.size());
            errors++;
        end
        if (fail != 11'(expect_fail)) begin
            $error("%s: fail %b, expected %b", label, fail, 11'(expect_fail));
            errors++;
        end
    endtask

    // Stimulus
    initial begin
        errors       = 0;
        cycle        = 0;
        access_count = 0;
        fault_macro  = -1;
        fault_word   = 0;
        fault_bit    = 0;
        fault_value  = 1'b0;
        rst_n        = 1'b0;
        scan_en      = 1'b0;
        start        = 1'b0;
        en_history   = '{default: '0};
        men_history  = '{default: '0};
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        run_bist(0, "clean");

        // Final state
        for (int w = 0; w < 512; w += 37) begin
            if (u_law.g_macro[3].u_sram.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w] != 64'd0
                || u_capture.g_macro[0].u_sram.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w] != 64'd0) begin
                $error("word %0d not zero after the run", w);
                errors++;
            end
        end

        // Gated clock stopped
        repeat (3) @(negedge clk);
        begin
            int edges;
            edges = 0;
            fork
                begin
                    repeat (10) @(posedge u_mbist.gclk) edges++;
                end
                begin
                    repeat (10) @(negedge clk);
                end
            join_any
            disable fork;
            if (edges != 0) begin
                $error("gated clock runs while idle (%0d edges)", edges);
                errors++;
            end
        end

        fault_macro = 2;
        fault_word  = 77;
        fault_bit   = 5;
        fault_value = 1'b1;
        run_bist(1 << 2, "capture macro 2 bit 5 stuck at 1");
        if (fail != 11'b000_0000_0100) begin
            $error("fail not held after the run");
            errors++;
        end

        fault_macro = 5;
        fault_word  = 255;
        fault_bit   = 31;
        fault_value = 1'b0;
        run_bist(1 << 5, "profile 1 bit 31 stuck at 0");

        fault_macro = 6;
        fault_word  = 0;
        fault_bit   = 0;
        fault_value = 1'b1;
        run_bist(1 << 6, "geometry bit 0 stuck at 1");

        fault_macro = 10;
        fault_word  = 511;
        fault_bit   = 63;
        fault_value = 1'b0;
        run_bist(1 << 10, "law macro 3 bit 63 stuck at 0");

        fault_macro = -1;
        run_bist(0, "clean again");

        if (errors == 0) begin
            $display("PASS mbist_tb");
        end else begin
            $error("FAIL mbist_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
