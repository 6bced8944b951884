// ---------------------------------------------------------------------------
// frame_front_tb.sv   Frame front testbench against the Python reference
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module frame_front_tb;

    localparam time CORE_HALF_PERIOD = 4255ps;
    localparam time ECHO_HALF_PERIOD = 5000ps;
    localparam time ECHO_INPUT_DELAY = 2000ps;
    localparam int  FRAME_SAMPLES    = 64 * 128;
    localparam int  FRAME_LIMIT      = 40000;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    logic clk;
    logic echo_clk;
    logic rst_n;
    logic echo_rst_n;

    initial begin
        clk = 1'b0;
        forever #(CORE_HALF_PERIOD) clk = !clk;
    end

    initial begin
        echo_clk = 1'b0;
        #1234ps;
        forever #(ECHO_HALF_PERIOD) echo_clk = !echo_clk;
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic [11:0] echo_data;
    logic        echo_valid;
    logic        echo_first;
    logic        start;
    logic        abort;
    logic        bank;
    logic        busy;
    logic        done;
    logic [15:0] range_scale;
    logic        cap_men;
    logic        cap_wen;
    logic        cap_ren;
    logic [10:0] cap_addr;
    logic [63:0] cap_din;
    logic [63:0] cap_rdata;
    logic        prof_wen;
    logic        prof_bank;
    logic [7:0]  prof_addr;
    logic [31:0] prof_din;
    logic        geo_req;
    logic [7:0]  geo_addr;
    logic        geo_gnt;
    logic [31:0] geo_rdata;
    logic        geo_rvalid;

    frame_front u_front (
        .echo_clk     (echo_clk),
        .echo_rst_n   (echo_rst_n),
        .echo_data_in (echo_data),
        .echo_valid_in(echo_valid),
        .echo_first_in(echo_first),
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .start        (start),
        .abort        (abort),
        .bank         (bank),
        .busy         (busy),
        .done         (done),
        .range_scale  (range_scale),
        .cap_men      (cap_men),
        .cap_wen      (cap_wen),
        .cap_ren      (cap_ren),
        .cap_addr     (cap_addr),
        .cap_din      (cap_din),
        .cap_rdata    (cap_rdata),
        .prof_wen     (prof_wen),
        .prof_bank    (prof_bank),
        .prof_addr    (prof_addr),
        .prof_din     (prof_din),
        .geo_req      (geo_req),
        .geo_addr     (geo_addr),
        .geo_gnt      (geo_gnt),
        .geo_rdata    (geo_rdata),
        .geo_rvalid   (geo_rvalid)
    );

    // ------------------------------------------------------------------------
    // Memory models
    // ------------------------------------------------------------------------
    logic [63:0] capture_bank [2048];
    logic [31:0] profile_bank [2][256];
    logic [31:0] geometry     [256];

    logic        capture_read_issued;
    logic [10:0] capture_read_addr;
    int          capture_writes;
    int          profile_writes;
    int          bank_errors;
    int          range_checks = 0;
    int          range_errors = 0;
    int          errors;
    int          checks;

    // Capture bank: access in cycle t, data from cycle t+2 until the next read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture_writes <= 0;
            profile_writes <= 0;
            bank_errors    <= 0;
        end
        capture_read_issued <= cap_men && cap_ren && !cap_wen;
        capture_read_addr   <= cap_addr;
        if (capture_read_issued) begin
            cap_rdata <= capture_bank[capture_read_addr];
        end
        if (cap_men && cap_wen) begin
            capture_bank[cap_addr] <= cap_din;
            capture_writes <= capture_writes + 1;
            if (cap_din[63:48] != 16'h0000) begin
                $display("ERROR capture word %0d has upper bits %h", cap_addr, cap_din[63:48]);
                bank_errors <= bank_errors + 1;
            end
        end
        if (prof_wen) begin
            profile_bank[prof_bank][prof_addr] <= prof_din;
            profile_writes <= profile_writes + 1;
        end
    end

    // Untagged words dropped after a start
    int seek_discards;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seek_discards <= 0;
        end else if ((u_front.u_writer.state == 2'd1) && u_front.u_writer.word_valid && !u_front.u_writer.word[48]) begin
            seek_discards <= seek_discards + 1;
        end
    end

    // Geometry port: the search takes about one cycle in three
    logic        geo_valid_delay;
    logic [7:0]  geo_addr_delay;
    logic [15:0] geo_lfsr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            geo_lfsr        <= 16'hACE1;
            geo_valid_delay <= '0;
            geo_rvalid      <= 1'b0;
            geo_rdata       <= '0;
        end else begin
            geo_lfsr          <= {geo_lfsr[14:0], geo_lfsr[15] ^ geo_lfsr[13] ^ geo_lfsr[12] ^ geo_lfsr[10]};
            geo_valid_delay <= geo_req && geo_gnt;
            geo_addr_delay  <= geo_addr;
            geo_rvalid      <= geo_valid_delay;
            geo_rdata       <= geo_valid_delay ? geometry[geo_addr_delay] : 32'hDEAD_BEEF;
        end
    end

    assign geo_gnt = geo_req && (geo_lfsr[1:0] != 2'b00);

    // ------------------------------------------------------------------------
    // Case data
    // ------------------------------------------------------------------------
    string       case_dir;
    logic [11:0] samples      [FRAME_SAMPLES];
    logic [11:0] noise        [FRAME_SAMPLES];
    logic [31:0] expected     [256];
    logic [15:0] expected_range [64];
    logic [31:0] expected_tangent [64];
    logic [15:0] scale_word   [1];

    task automatic load_case(input string name);
        $readmemh({case_dir, "/", name, "_samples.hex"}, samples);
        $readmemh({case_dir, "/", name, "_geometry.hex"}, geometry);
        $readmemh({case_dir, "/", name, "_profile.hex"}, expected);
        $readmemh({case_dir, "/", name, "_ranges.hex"}, expected_range);
        $readmemh({case_dir, "/", name, "_tangents.hex"}, expected_tangent);
        $readmemh({case_dir, "/", name, "_scale.hex"}, scale_word);
        range_scale = scale_word[0];
    endtask

    // ------------------------------------------------------------------------
    // Echo source
    // ------------------------------------------------------------------------
    // Sends one frame: an idle gap, then 64 windows with gaps of 3 to 17
    // samples between them. abort_element >= 0 raises abort_request at
    // sample 50 of that element.
    time last_sample_time;
    logic abort_request;

    task automatic send_frame(input bit use_noise, input int idle_cycles, input int abort_element);
        int gap;
        for (int n = 0; n < idle_cycles; n++) begin
            @(posedge echo_clk);
        end
        for (int e = 0; e < 64; e++) begin
            for (int s = 0; s < 128; s++) begin
                if ((e == abort_element) && (s == 50)) begin
                    abort_request = 1'b1;
                end
                @(posedge echo_clk);
                #(ECHO_INPUT_DELAY);
                echo_valid = 1'b1;
                echo_first = (e == 0) && (s == 0);
                echo_data  = use_noise ? noise[e * 128 + s] : samples[e * 128 + s];
            end
            last_sample_time = $time;
            gap = 3 + ((e * 7) % 15);
            for (int n = 0; n < gap; n++) begin
                @(posedge echo_clk);
                #(ECHO_INPUT_DELAY);
                echo_valid = 1'b0;
                echo_first = 1'b0;
                echo_data  = 12'(n * 291);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    always_ff @(posedge u_front.datapath_clk) begin
        if (u_front.range_valid && u_front.range_ready) begin
            range_checks <= range_checks + 1;
            if ({1'b0, u_front.range_value} != expected_range[u_front.range_element]) begin
                $display("ERROR range %0d: %0d, expected %0d", u_front.range_element,
                         u_front.range_value, expected_range[u_front.range_element]);
                range_errors <= range_errors + 1;
            end
        end
    end

    task automatic compare_profile(input string name, input logic which);
        int mismatches;
        mismatches = 0;
        for (int i = 0; i < 256; i++) begin
            if (profile_bank[which][i] !== expected[i]) begin
                if (mismatches < 8) begin
                    $display("ERROR %s point %0d: %h, expected %h", name, i, profile_bank[which][i], expected[i]);
                end
                mismatches++;
            end
        end
        checks++;
        if (mismatches != 0) begin
            errors++;
            $display("FAIL %s: %0d of 256 profile words differ", name, mismatches);
        end else begin
            $display("PASS %s: 256 profile words match", name);
        end

        // Tangent points left at word 0 of each element
        mismatches = 0;
        for (int e = 0; e < 64; e++) begin
            if (capture_bank[e * 32] !== {32'h0000_0000, expected_tangent[e]}) begin
                if (mismatches < 4) begin
                    $display("ERROR %s tangent %0d: %h, expected %h", name, e, capture_bank[e * 32], expected_tangent[e]);
                end
                mismatches++;
            end
        end
        checks++;
        if (mismatches != 0) begin
            errors++;
        end
    endtask

    task automatic pulse_start(input logic which);
        @(posedge clk);
        #1ns;
        bank  = which;
        start = 1'b1;
        @(posedge clk);
        #1ns;
        start = 1'b0;
    endtask

    task automatic wait_done(input string name);
        int cycles;
        cycles = 0;
        while (!done) begin
            @(negedge clk);
            cycles++;
            if (cycles > 2000000) begin
                $display("ERROR %s: no done", name);
                errors++;
                return;
            end
        end
        $display("FIGURE %s cycles_after_last_sample %0d", name,
                 int'(($time - last_sample_time) / (2 * CORE_HALF_PERIOD)));
        if (($time - last_sample_time) / (2 * CORE_HALF_PERIOD) > time'(FRAME_LIMIT)) begin
            $display("ERROR %s: frame longer than %0d cycles", name, FRAME_LIMIT);
            errors++;
        end
        checks++;
        @(negedge clk);
        if (busy) begin
            $display("ERROR %s: busy after done", name);
            errors++;
        end
    endtask

    task automatic run_frame(input string name, input logic which);
        load_case(name);
        pulse_start(which);
        fork
            send_frame(1'b0, 150, -1);
            wait_done(name);
        join
        compare_profile(name, which);
    endtask

    // ------------------------------------------------------------------------
    // Abort in mid-capture
    // ------------------------------------------------------------------------
    // The next start follows the abort by restart_cycles, while the rest of
    // the aborted frame is still arriving. For a restart of one cycle the
    // abort is placed just after an echo_clk edge, so the gate is closed for
    // less than one echo_clk period and the echo side keeps packing.
    int writes_before;
    int profile_before;

    // Echo_clk rises at 6234 ps and every 10 ns after it (times in ps).
    function automatic bit echo_edge_before(input time edge_time);
        time phase;
        phase = (edge_time - time'(6234)) % time'(10000);
        return (phase > time'(200)) && (phase < time'(1200));
    endfunction

    task automatic run_abort(input string name, input int restart_cycles);
        int discards_before;
        load_case("clean");
        discards_before = seek_discards;
        pulse_start(1'b1);
        fork
            send_frame(1'b1, 150, 20);
            begin
                wait (abort_request);
                abort_request = 1'b0;
                @(posedge clk);
                while ((restart_cycles == 1) && !echo_edge_before($time + 2 * CORE_HALF_PERIOD)) begin
                    @(posedge clk);
                end
                #1ns;
                abort = 1'b1;
                @(posedge clk);
                #1ns;
                abort = 1'b0;
                checks++;
                if (busy) begin
                    $display("ERROR %s: busy the cycle after abort", name);
                    errors++;
                end
                writes_before  = capture_writes;
                profile_before = profile_writes;
                repeat (restart_cycles - 1) @(posedge clk);
                start = 1'b1;
                @(posedge clk);
                #1ns;
                start = 1'b0;
            end
        join
        checks++;
        if (capture_writes != writes_before) begin
            $display("ERROR %s: %0d capture writes from the aborted frame", name, capture_writes - writes_before);
            errors++;
        end
        fork
            send_frame(1'b0, 150, -1);
            wait_done(name);
        join
        // 2,048 echo words and 64 tangent points
        checks++;
        if (capture_writes - writes_before != 2048 + 64) begin
            $display("ERROR %s: %0d capture writes for the clean frame", name, capture_writes - writes_before);
            errors++;
        end
        checks++;
        if (profile_writes - profile_before != 256) begin
            $display("ERROR %s: %0d profile writes for the clean frame", name, profile_writes - profile_before);
            errors++;
        end
        compare_profile(name, 1'b1);
        $display("INFO %s: %0d untagged words discarded after the start", name, seek_discards - discards_before);
        // With a closed gate the echo side must not pack the rest of the frame
        if (restart_cycles > 10) begin
            checks++;
            if (seek_discards != discards_before) begin
                $display("ERROR %s: echo side kept packing after abort", name);
                errors++;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("case_dir=%s", case_dir)) begin
            $fatal(1, "missing +case_dir=DIR");
        end
        $readmemh({case_dir, "/aborted_samples.hex"}, noise);
        errors         = 0;
        checks         = 0;
        abort_request  = 1'b0;
        rst_n          = 1'b0;
        echo_rst_n     = 1'b0;
        start          = 1'b0;
        abort          = 1'b0;
        bank           = 1'b0;
        echo_data      = '0;
        echo_valid     = 1'b0;
        echo_first     = 1'b0;
        range_scale    = '0;
        #50ns;
        rst_n      = 1'b1;
        echo_rst_n = 1'b1;
        repeat (10) @(posedge clk);

        // Flat, curved and corner-case surfaces
        run_frame("flat", 1'b0);
        run_frame("curved", 1'b1);
        run_frame("edge", 1'b0);

        // Abort at element 20, next trigger while the old frame still arrives
        run_abort("clean after abort", 200);
        run_abort("clean after quick restart", 1);

        repeat (20) @(posedge clk);
        errors += bank_errors + range_errors;
        checks += range_checks;
        $display("%0d passed, %0d failed", checks - errors, errors);
        if (errors != 0) begin
            $error("frame front checks failed");
        end
        $finish;
    end

endmodule
