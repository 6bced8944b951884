// ---------------------------------------------------------------------------
// beigel_flp_tb.sv   Self-checking chip testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module beigel_flp_tb;

    import beigel_flp_tb_pkg::*;

    // -----------------------------------------------------------------------
    // Board nets
    // -----------------------------------------------------------------------
    logic        core_clk  = 1'b0;
    logic        echo_clk  = 1'b0;
    logic        rst_n     = 1'b1;
    logic        trigger   = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en   = 1'b0;
    logic        spi_clk;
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

    localparam real POLL_NS        = 100.0;
    localparam real PEAK_WINDOW_NS = 40000.0;

    logic        monitor_enable = 1'b0;
    logic        outputs_checked = 1'b0;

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

    spi_host u_spi (
        .spi_clk  (spi_clk),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    echo_source u_echo (
        .echo_clk   (echo_clk),
        .echo_data  (echo_data),
        .echo_valid (echo_valid),
        .echo_first (echo_first)
    );

    law_monitor u_law (
        .law_clk   (law_clk),
        .law_valid (law_valid),
        .law_data  (law_data),
        .enable    (monitor_enable)
    );

    // -----------------------------------------------------------------------
    // Clocks
    // -----------------------------------------------------------------------
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 8.51;
        end
        forever begin
            #(period_ns / 2.0);
            core_clk = ~core_clk;
        end
    end

    always @(posedge core_clk) begin
        core_cycle++;
    end

    // The echo clock starts at an odd offset so that its edges drift across
    // the core clock edges instead of repeating a fixed phase. While held it
    // stops low, and it restarts on the same grid.
    bit echo_clock_held = 0;

    initial begin
        #3.37;
        forever begin
            #5.0;
            if (!echo_clock_held || echo_clk) echo_clk = ~echo_clk;
        end
    end

    // Echo clock edges since rst_n last rose, and the edge that took the
    // first echo_first sample after it
    int echo_edges_after_reset = 0;
    int echo_first_edge        = 0;

    always @(posedge echo_clk) begin
        echo_edges_after_reset++;
        if (echo_first === 1'b1 && echo_first_edge == 0) echo_first_edge = echo_edges_after_reset;
    end

    always @(posedge rst_n) begin
        echo_edges_after_reset = 0;
        echo_first_edge        = 0;
    end

    // -----------------------------------------------------------------------
    // Output checks
    // -----------------------------------------------------------------------
    realtime busy_changed   = 0.0;
    realtime busy_rise_time = 0.0;
    realtime busy_fall_time [$];

    always @(busy) begin
        busy_changed = $realtime;
    end

    always @(posedge busy) begin
        busy_rise_time = $realtime;
    end

    always @(negedge busy) begin
        busy_fall_time.push_back($realtime);
    end

    always @(negedge core_clk) begin
        if (outputs_checked && $isunknown({busy, irq, law_clk, law_valid, law_data, spi_miso})) begin
            fail($sformatf("unknown output: busy %b irq %b law_clk %b law_valid %b law_data %h spi_miso %b",
                           busy, irq, law_clk, law_valid, law_data, spi_miso));
        end
    end

    // -----------------------------------------------------------------------
    // Common steps
    // -----------------------------------------------------------------------
    task automatic wait_cycles(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    // Long waits use plain delays, because a pending wait on an expression
    // is evaluated at every time step and slows the simulation down.
    task automatic pause_cycles(input int cycles);
        #(cycles * period_ns);
    endtask

    task automatic wait_busy_low(input real poll_ns);
        while (busy !== 1'b0) #(poll_ns);
    endtask

    task automatic wait_element(input int element);
        while (u_echo.element_now < element) #(POLL_NS);
    endtask

    task automatic wait_echo_idle();
        while (u_echo.sending) #(POLL_NS);
    endtask

    // rst_n is asserted and released away from the core clock edges, as an
    // asynchronous board reset would be.
    task automatic assert_reset();
        if (u_law.in_frame || law_valid === 1'b1) u_law.allow_cut();
        u_law.drop_expected();
        #(0.3 * period_ns);
        rst_n = 1'b0;
    endtask

    task automatic release_reset();
        #(0.41 * period_ns);
        rst_n = 1'b1;
        u_law.restart_clock_check();
    endtask

    // At power-up rst_n is high for 100 ns first. Every synchronized domain
    // reset is then high once before it falls, because edge-triggered models
    // from a random start never act on a reset level that is low from time
    // zero, and the gated blocks have no clock edge to fall back on.
    task automatic apply_reset();
        if (!monitor_enable) #100.0;
        assert_reset();
        wait_cycles(20);
        @(negedge core_clk);
        release_reset();
        if (!monitor_enable) u_spi.pulse_select();
        monitor_enable  = 1'b1;
        outputs_checked = 1'b1;
        wait_cycles(8);
    endtask

    // A meeting of two requests inside the design is seen only by a bound
    // probe, which the project's own builds carry and the sign-off build
    // does not. +meeting_shift=N moves both tuned meetings by N cycles.
    int meeting_shift = 0;

    function automatic void check_meeting(input string what, input int probes, input int seen);
        if (probes == 0) note($sformatf("%s: not observed, no bound probe in this build", what));
        else if (seen == 0) fail($sformatf("%s: did not happen", what));
        else note($sformatf("%s: %0d cycles", what, seen));
    endfunction

    task automatic check_pin(input logic value, input logic expected, input string what);
        if (value !== expected) begin
            fail($sformatf("%s is %b, expected %b", what, value, expected));
        end
    endtask

    task automatic check_reset_values(input string when);
        u_spi.expect_word(REG_ID,             ID_VALUE,             {when, ": ID"});
        u_spi.expect_word(REG_CONTROL,        32'h0,                {when, ": CONTROL"});
        u_spi.expect_word(REG_STATUS,         32'h1,                {when, ": STATUS (BUSY with RUN low)"});
        u_spi.expect_word(REG_IRQ_ENABLE,     32'h0,                {when, ": IRQ_ENABLE"});
        u_spi.expect_word(REG_VELOCITY_RATIO, VELOCITY_RATIO_RESET, {when, ": VELOCITY_RATIO"});
        u_spi.expect_word(REG_RANGE_SCALE,    RANGE_SCALE_RESET,    {when, ": RANGE_SCALE"});
        u_spi.expect_word(REG_DELAY_SCALE,    DELAY_SCALE_RESET,    {when, ": DELAY_SCALE"});
        u_spi.expect_word(REG_FRAME_COUNT,    32'h0,                {when, ": FRAME_COUNT"});
        u_spi.expect_word(REG_BIST_RESULT,    32'h0,                {when, ": BIST_RESULT"});
        u_spi.expect_word(REG_SCRATCH,        32'h0,                {when, ": SCRATCH"});
        check_pin(busy, 1'b1, {when, ": busy"});
        check_pin(irq, 1'b0, {when, ": irq"});
        check_pin(law_valid, 1'b0, {when, ": law_valid"});
    endtask

    task automatic configure(input int case_index, input logic [31:0] irq_enable);
        u_spi.write_word(REG_VELOCITY_RATIO, velocity_ratio[case_index]);
        u_spi.write_word(REG_RANGE_SCALE,    range_scale[case_index]);
        u_spi.write_word(REG_DELAY_SCALE,    delay_scale[case_index]);
        u_spi.write_word(REG_IRQ_ENABLE,     irq_enable);
        u_spi.expect_word(REG_VELOCITY_RATIO, velocity_ratio[case_index] & 32'hFFFF,   "VELOCITY_RATIO");
        u_spi.expect_word(REG_RANGE_SCALE,    range_scale[case_index] & 32'hFFFF,      "RANGE_SCALE");
        u_spi.expect_word(REG_DELAY_SCALE,    delay_scale[case_index] & 32'hFF_FFFF,   "DELAY_SCALE");
        u_spi.write_word(REG_CONTROL, CONTROL_RUN);
    endtask

    task automatic load_geometry(input int case_index);
        for (int word = 0; word < GEOMETRY_WORDS; word++) begin
            u_spi.write_word(GEOMETRY_BASE + 9'(word), geometry[case_index][word]);
        end
        check_geometry(case_index, "geometry after load");
    endtask

    task automatic check_geometry(input int case_index, input string what);
        int addresses[8] = '{0, 1, 127, 128, 191, 192, 200, 255};
        foreach (addresses[i]) begin
            u_spi.expect_word(GEOMETRY_BASE + 9'(addresses[i]), geometry[case_index][addresses[i]], what);
        end
    endtask

    // Two cases can follow each other in the pipeline only when they share
    // the table, the echo windows and every register but VELOCITY_RATIO.
    task automatic check_same_table(input int first, input int second);
        bit same;
        same = range_scale[first] == range_scale[second] && delay_scale[first] == delay_scale[second];
        foreach (geometry[first][i]) if (geometry[first][i] !== geometry[second][i]) same = 0;
        foreach (echo[first][i])     if (echo[first][i] !== echo[second][i])         same = 0;
        if (!same) begin
            fail($sformatf("cases %s and %s differ in more than the velocity ratio",
                           case_name[first], case_name[second]));
        end
        if (velocity_ratio[first] == velocity_ratio[second]) begin
            fail($sformatf("cases %s and %s have the same velocity ratio", case_name[first],
                           case_name[second]));
        end
    endtask

    task automatic pulse_trigger();
        trigger = 1'b1;
        #60.0;
        trigger = 1'b0;
        #60.0;
    endtask

    // Echo windows begin at least 1.2 us after the trigger edge and never
    // before the previous frame's windows are out.
    task automatic send_echo_after(input realtime trigger_time, input int case_index);
        wait_echo_idle();
        if ($realtime < trigger_time + 1200.0) begin
            #(trigger_time + 1200.0 - $realtime);
        end
        u_echo.send_frame(case_index, 1);
    endtask

    realtime accept_time [$];

    // Triggers once busy is low, after the given number of further cycles,
    // and checks that busy rises, which is how the board sees that the frame
    // was taken.
    task automatic start_frame(input int case_index, input int delay_cycles = 0);
        realtime trigger_time;
        bit      accepted;

        wait_busy_low(20.0);
        pause_cycles(delay_cycles);
        #(0.17 * period_ns);
        trigger_time = $realtime;
        fork
            pulse_trigger();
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
        accept_time.push_back(trigger_time);
        u_law.expect_frame(case_index);
        fork
            send_echo_after(trigger_time, case_index);
        join_none
    endtask

    task automatic wait_frames(input int count);
        while (u_law.frames_done < count) #(1000.0);
    endtask

    task automatic clear_status(input logic [31:0] bits);
        u_spi.write_word(REG_STATUS, bits);
    endtask

    // law_valid falls at the first law_clk edge after the abort reaches the
    // core, which leaves the request synchronizer and one law_clk period.
    task automatic check_law_valid_falls(input realtime edge_time);
        realtime limit;
        limit = edge_time + 12.0 * period_ns;
        while ($realtime < limit && law_valid !== 1'b0) begin
            @(negedge core_clk);
        end
        if (law_valid !== 1'b0) begin
            fail($sformatf("law_valid still high %0.1f ns after the abort write", $realtime - edge_time));
        end
    endtask

    task automatic check_busy_falls(input realtime edge_time, input string what);
        realtime limit;
        limit = edge_time + 12.0 * period_ns;
        while ($realtime < limit && busy !== 1'b0) begin
            @(negedge core_clk);
        end
        if (busy !== 1'b0) begin
            fail($sformatf("%s: busy still high %0.1f ns after the abort write", what,
                           $realtime - edge_time));
        end
    endtask

    // -----------------------------------------------------------------------
    // Timed abort
    // -----------------------------------------------------------------------
    // The last spi_clk edge of a timed abort write comes this far after a
    // core_clk edge, so that the request synchronizer takes it after the
    // same number of cycles every time.
    localparam real ABORT_PHASE = 0.3;

    // With RUN set and the pipeline empty, an abort shows only as busy high
    // in the cycle after the abort pulse. The latency runs from the start of
    // the write's last clock to that rise of busy.
    task automatic measure_abort_latency(output realtime latency);
        realtime start_time;

        u_spi.begin_write(REG_CONTROL, CONTROL_RUN | CONTROL_ABORT);
        @(posedge core_clk);
        #(ABORT_PHASE * period_ns);
        start_time = $realtime;
        u_spi.finish_write();
        latency = busy_rise_time - start_time;
        if (busy_rise_time <= start_time) fail("abort with the pipeline empty did not raise busy");
        else note($sformatf("abort raises busy %0.2f core cycles after its last spi_clk period starts",
                            latency / period_ns));
    endtask

    // Ends an abort write so that its pulse comes in the cycle before the
    // given core_clk edge, and checks that busy rose at that edge.
    task automatic abort_before(input realtime edge_time, input realtime latency, input string what);
        u_spi.begin_write(REG_CONTROL, CONTROL_RUN | CONTROL_ABORT);
        if ($realtime > edge_time - latency) begin
            fail($sformatf("%s: the abort write began too late for its edge", what));
        end
        #(edge_time - latency - $realtime);
        u_spi.finish_write();
        if (busy_rise_time < edge_time - 0.1 * period_ns
            || busy_rise_time > edge_time + 0.1 * period_ns) begin
            fail($sformatf("%s: busy rose %0.2f core cycles from the intended edge", what,
                           (busy_rise_time - edge_time) / period_ns));
        end
    endtask

    // -----------------------------------------------------------------------
    // Run: workload
    // -----------------------------------------------------------------------
    task automatic run_workload();
        longint frame_cycles;
        longint first_period;
        longint count;
        int     meetings;

        apply_reset();
        configure(0, 32'h2);
        load_geometry(0);
        check_pin(busy, 1'b0, "busy with RUN set and no frame");
        check_same_table(0, 1);

        // The second trigger comes 14 cycles after busy falls. The delay was
        // chosen so that the extraction asks for a window start, after the
        // fit's own table read, while a table fetch of the first search
        // holds the port. A front that ignored the search's priority would
        // lose the window start and hang. The meeting is over when the first
        // search ends, which is when the third trigger is taken.
        start_frame(0);
        meetings = table_meetings;
        start_frame(0, 14 + meeting_shift);

        // The third frame takes the velocity ratio of the second case. Its
        // trigger is taken only after the first search has freed its bank,
        // when the second search has already started and sampled the old
        // ratio, so the new value must reach the third frame alone.
        start_frame(1);
        check_meeting("window start request held by a search table fetch", table_probes,
                      table_meetings - meetings);
        u_spi.write_word(REG_VELOCITY_RATIO, velocity_ratio[1]);

        for (int frame = 1; frame <= 3; frame++) begin
            logic [31:0] data;
            wait_frames(frame);
            u_spi.read_word(REG_FRAME_COUNT, data);
            count = data;
            if (count != frame) fail($sformatf("FRAME_COUNT %0d after frame %0d", count, frame));
            u_spi.expect_masked(REG_STATUS, 32'h1E, 32'h2, "STATUS after a frame");
            check_pin(irq, 1'b1, "irq with FRAME_DONE enabled");
            clear_status(32'h2);
            u_spi.expect_masked(REG_STATUS, 32'h1E, 32'h0, "STATUS after FRAME_DONE clear");
            if (u_law.frames_done == frame) check_pin(irq, 1'b0, "irq after FRAME_DONE clear");
        end

        if (u_law.words_checked != 3 * FRAME_WORDS) begin
            fail($sformatf("%0d law words compared, expected %0d", u_law.words_checked, 3 * FRAME_WORDS));
        end

        // Frame 3 is taken when the search of frame 2 starts, which is also
        // when frame 1 begins its readout, so the three stages overlap.
        if (accept_time.size() == 3 && accept_time[2] > u_law.frame_end_time[0]) begin
            fail("frame 3 was taken only after frame 1 had been read out");
        end

        first_period = u_law.completion_cycle[1] - u_law.completion_cycle[0];
        frame_cycles = u_law.completion_cycle[2] - u_law.completion_cycle[1];
        note($sformatf("frame periods %0d and %0d core cycles", first_period, frame_cycles));
        $display("FIGURE frame_cycles %0d", frame_cycles);

        // Power window: from the third trigger the search of frame 2, the
        // readout of frame 1 and the capture of frame 3 run side by side.
        if (accept_time.size() == 3) begin
            $display("FIGURE peak_start_ns %0d", longint'(accept_time[2]));
            $display("FIGURE peak_end_ns %0d", longint'(accept_time[2] + PEAK_WINDOW_NS));
        end
        if (frame_cycles * period_ns > 2.5e6) begin
            fail($sformatf("frame period %0.1f us exceeds 2.5 ms", frame_cycles * period_ns / 1000.0));
        end
    endtask

    // -----------------------------------------------------------------------
    // Run: registers
    // -----------------------------------------------------------------------
    task automatic run_registers();
        logic [31:0] data;
        int          lanes;
        logic [8:0]  unused[7] = '{9'h00B, 9'h00C, 9'h010, 9'h03F, 9'h081, 9'h08A, 9'h0FF};
        int          table_addresses[11] = '{0, 1, 2, 10, 127, 128, 129, 191, 192, 254, 255};

        apply_reset();
        check_reset_values("after reset");

        // Configuration word
        u_spi.read_word(REG_CONFIG, data);
        lanes = data[3:0];
        if (data[15:8] != 8'd128 || lanes < 6 || lanes > 10 || data[31:16] != 0 || data[7:4] != 0) begin
            fail($sformatf("CONFIG reads %h", data));
        end
        note($sformatf("CONFIG %h: %0d lanes", data, lanes));

        // Read and write fields
        u_spi.write_word(REG_SCRATCH, 32'hFFFF_FFFF);
        u_spi.expect_word(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH ones");
        u_spi.write_word(REG_SCRATCH, 32'hA5C3_0F96);
        u_spi.expect_word(REG_SCRATCH, 32'hA5C3_0F96, "SCRATCH pattern");
        u_spi.write_word(REG_SCRATCH, 32'h5A3C_F069);
        u_spi.expect_word(REG_SCRATCH, 32'h5A3C_F069, "SCRATCH inverse pattern");
        u_spi.write_word(REG_VELOCITY_RATIO, 32'hFFFF_FFFF);
        u_spi.expect_word(REG_VELOCITY_RATIO, 32'h0000_FFFF, "VELOCITY_RATIO ones");
        u_spi.write_word(REG_VELOCITY_RATIO, 32'h1234_5678);
        u_spi.expect_word(REG_VELOCITY_RATIO, 32'h0000_5678, "VELOCITY_RATIO pattern");
        u_spi.write_word(REG_RANGE_SCALE, 32'hFFFF_FFFF);
        u_spi.expect_word(REG_RANGE_SCALE, 32'h0000_FFFF, "RANGE_SCALE ones");
        u_spi.write_word(REG_RANGE_SCALE, 32'h8765_A987);
        u_spi.expect_word(REG_RANGE_SCALE, 32'h0000_A987, "RANGE_SCALE pattern");
        u_spi.write_word(REG_DELAY_SCALE, 32'hFFFF_FFFF);
        u_spi.expect_word(REG_DELAY_SCALE, 32'h00FF_FFFF, "DELAY_SCALE ones");
        u_spi.write_word(REG_DELAY_SCALE, 32'hC35A_6996);
        u_spi.expect_word(REG_DELAY_SCALE, 32'h005A_6996, "DELAY_SCALE pattern");
        u_spi.write_word(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
        u_spi.expect_word(REG_IRQ_ENABLE, 32'h0000_001E, "IRQ_ENABLE ones");
        u_spi.write_word(REG_IRQ_ENABLE, 32'h0000_0000);
        u_spi.expect_word(REG_IRQ_ENABLE, 32'h0000_0000, "IRQ_ENABLE zero");

        // CONTROL, ABORT and BIST_START read 0
        u_spi.write_word(REG_CONTROL, 32'hFFFF_FFF9);
        u_spi.expect_word(REG_CONTROL, 32'h1, "CONTROL with every bit but ABORT and BIST_START");
        check_pin(busy, 1'b0, "busy with RUN set");
        u_spi.expect_word(REG_STATUS, 32'h0, "STATUS with RUN set");
        u_spi.write_word(REG_CONTROL, CONTROL_RUN | CONTROL_ABORT);
        u_spi.expect_word(REG_CONTROL, 32'h1, "CONTROL after ABORT");
        u_spi.write_word(REG_CONTROL, 32'h0);
        u_spi.expect_word(REG_CONTROL, 32'h0, "CONTROL cleared");
        wait_cycles(4);
        check_pin(busy, 1'b1, "busy with RUN clear");

        // Read-only registers
        u_spi.write_word(REG_ID, 32'hFFFF_FFFF);
        u_spi.write_word(REG_FRAME_COUNT, 32'hFFFF_FFFF);
        u_spi.write_word(REG_BIST_RESULT, 32'hFFFF_FFFF);
        u_spi.write_word(REG_CONFIG, 32'hFFFF_FFFF);
        u_spi.expect_word(REG_ID, ID_VALUE, "ID after write");
        u_spi.expect_word(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT after write");
        u_spi.expect_word(REG_BIST_RESULT, 32'h0, "BIST_RESULT after write");
        u_spi.expect_word(REG_CONFIG, data, "CONFIG after write");

        // Unused addresses
        u_spi.write_word(REG_SCRATCH, 32'h0BAD_CAFE);
        foreach (unused[i]) begin
            u_spi.write_word(unused[i], 32'hFFFF_FFF9);
            u_spi.expect_word(unused[i], 32'h0, $sformatf("unused address %h", unused[i]));
        end
        u_spi.expect_word(REG_SCRATCH, 32'h0BAD_CAFE, "SCRATCH after unused writes");
        u_spi.expect_word(REG_CONTROL, 32'h0, "CONTROL after unused writes");
        u_spi.expect_word(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unused writes");
        u_spi.expect_word(REG_DELAY_SCALE, 32'h005A_6996, "DELAY_SCALE after unused writes");

        // Sticky bit and interrupt
        u_spi.write_word(REG_IRQ_ENABLE, 32'h4);
        pulse_trigger();
        wait_cycles(10);
        u_spi.expect_word(REG_STATUS, 32'h5, "STATUS after a trigger with RUN clear");
        check_pin(irq, 1'b1, "irq with TRIG_REFUSED enabled");
        u_spi.write_word(REG_IRQ_ENABLE, 32'h1A);
        wait_cycles(4);
        check_pin(irq, 1'b0, "irq with TRIG_REFUSED masked");
        u_spi.write_word(REG_IRQ_ENABLE, 32'h4);
        wait_cycles(4);
        check_pin(irq, 1'b1, "irq with TRIG_REFUSED enabled again");
        clear_status(32'hFFFF_FFFB);
        u_spi.expect_word(REG_STATUS, 32'h5, "STATUS after writing 1 to every bit but TRIG_REFUSED");
        clear_status(32'h0);
        u_spi.expect_word(REG_STATUS, 32'h5, "STATUS after writing 0");
        clear_status(32'h4);
        u_spi.expect_word(REG_STATUS, 32'h1, "STATUS after TRIG_REFUSED clear");
        check_pin(irq, 1'b0, "irq after TRIG_REFUSED clear");
        u_spi.expect_word(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT after a refused trigger");

        // Geometry table
        foreach (table_addresses[i]) begin
            u_spi.write_word(GEOMETRY_BASE + 9'(table_addresses[i]),
                             {~8'(table_addresses[i]), 8'(table_addresses[i]), 16'h3C00 ^ 16'(i * 16'h0911)});
        end
        foreach (table_addresses[i]) begin
            u_spi.expect_word(GEOMETRY_BASE + 9'(table_addresses[i]),
                              {~8'(table_addresses[i]), 8'(table_addresses[i]), 16'h3C00 ^ 16'(i * 16'h0911)},
                              $sformatf("geometry word %0d", table_addresses[i]));
        end
        u_spi.expect_word(REG_SCRATCH, 32'h0BAD_CAFE, "SCRATCH after the table writes");
        u_spi.write_word(REG_SCRATCH, 32'h1357_9BDF);
        u_spi.expect_word(GEOMETRY_BASE + 9'd10, {~8'd10, 8'd10, 16'h3C00 ^ 16'(3 * 16'h0911)},
                          "geometry word 10 after a SCRATCH write");

        // Cut and padded transfers
        u_spi.transfer(1, REG_SCRATCH, 32'h2222_2222, 47, data);
        u_spi.expect_word(REG_SCRATCH, 32'h1357_9BDF, "SCRATCH after a write cut at 47 clocks");
        u_spi.transfer(1, REG_SCRATCH, 32'h3333_3333, 16, data);
        u_spi.transfer(1, REG_SCRATCH, 32'h4444_4444, 30, data);
        u_spi.expect_word(REG_SCRATCH, 32'h1357_9BDF, "SCRATCH after writes cut at 16 and 30 clocks");
        u_spi.transfer(1, GEOMETRY_BASE + 9'd128, 32'h5555_5555, 47, data);
        u_spi.expect_word(GEOMETRY_BASE + 9'd128, {~8'd128, 8'd128, 16'h3C00 ^ 16'(5 * 16'h0911)},
                          "geometry word 128 after a write cut at 47 clocks");
        u_spi.transfer(1, REG_SCRATCH, 32'h6666_6666, 52, data);
        u_spi.expect_word(REG_SCRATCH, 32'h6666_6666, "SCRATCH after a write with 52 clocks");
        u_spi.transfer(0, REG_ID, 32'h0, 20, data);
        u_spi.transfer(0, REG_ID, 32'h0, 40, data);
        u_spi.transfer(0, REG_SCRATCH, 32'h0, 60, data);
        if (data !== 32'h6666_6666) fail($sformatf("read with 60 clocks returned %h", data));
        u_spi.expect_word(REG_ID, ID_VALUE, "ID after cut reads");

        // Transfers far past the bit counter's range, where a counter that
        // wrapped would decode the padding as a read of ID
        u_spi.transfer(1, REG_SCRATCH, 32'h7777_1111, 130, data);
        u_spi.transfer(0, REG_SCRATCH, 32'h0, 130, data);
        if (data !== 32'h7777_1111) fail($sformatf("read with 130 clocks returned %h", data));
        u_spi.expect_word(REG_SCRATCH, 32'h7777_1111, "SCRATCH after transfers of 130 clocks");
    endtask

    // -----------------------------------------------------------------------
    // Run: SPI across rst_n
    // -----------------------------------------------------------------------
    // Runs a write of data to address with rst_n pulsed low after the given
    // number of clocks. The transfer must do nothing.
    task automatic write_across_reset(input logic [8:0] address, input logic [31:0] data,
                                      input int clocks_before, input bit clock_during_reset);
        logic [55:0] frame;
        logic [55:0] sampled;
        logic        miso_bit;

        frame   = {1'b1, 6'b0, address, data, 8'h00};
        sampled = '0;
        u_spi.select();
        u_spi.shift(frame, 55, 56 - clocks_before, sampled);
        assert_reset();
        if (clock_during_reset) begin
            u_spi.shift(frame, 55 - clocks_before, 52 - clocks_before, sampled);
            clocks_before += 4;
        end else begin
            #200.0;
        end
        release_reset();
        u_spi.shift(frame, 55 - clocks_before, 8, sampled);
        u_spi.deselect();
    endtask

    task automatic run_spi_reset();
        logic [55:0] frame;
        logic [55:0] sampled;
        logic [31:0] data;

        apply_reset();

        // Access right after rst_n rises
        assert_reset();
        wait_cycles(10);
        release_reset();
        #10.0;
        u_spi.expect_word(REG_ID, ID_VALUE, "read in the first spi_clk period after reset");
        assert_reset();
        wait_cycles(10);
        release_reset();
        #5.0;
        u_spi.write_word(REG_SCRATCH, 32'hCAFE_F00D);
        u_spi.expect_word(REG_SCRATCH, 32'hCAFE_F00D, "write in the first spi_clk period after reset");

        // Write with rst_n pulsed inside it
        u_spi.write_word(GEOMETRY_BASE + 9'd5, 32'h1111_2222);
        u_spi.write_word(REG_SCRATCH, 32'h7777_8888);
        write_across_reset(REG_SCRATCH, 32'hDEAD_BEEF, 20, 0);
        u_spi.expect_word(REG_SCRATCH, 32'h0, "SCRATCH after a write with rst_n pulsed at clock 20");
        write_across_reset(GEOMETRY_BASE + 9'd5, 32'h3333_4444, 5, 0);
        u_spi.expect_word(GEOMETRY_BASE + 9'd5, 32'h1111_2222, "table after rst_n at clock 5");
        write_across_reset(GEOMETRY_BASE + 9'd5, 32'h5555_6666, 30, 1);
        u_spi.expect_word(GEOMETRY_BASE + 9'd5, 32'h1111_2222, "table after rst_n at clock 30");
        write_across_reset(GEOMETRY_BASE + 9'd5, 32'h7777_9999, 47, 0);
        u_spi.expect_word(GEOMETRY_BASE + 9'd5, 32'h1111_2222, "table after rst_n at clock 47");
        u_spi.write_word(REG_SCRATCH, 32'h2468_ACE0);
        u_spi.expect_word(REG_SCRATCH, 32'h2468_ACE0, "write after the interrupted transfers");

        // Transfer that starts during rst_n
        assert_reset();
        frame   = {1'b1, 6'b0, GEOMETRY_BASE + 9'd5, 32'hABCD_EF01, 8'h00};
        sampled = '0;
        u_spi.select();
        u_spi.shift(frame, 55, 46, sampled);
        release_reset();
        u_spi.shift(frame, 45, 8, sampled);
        u_spi.deselect();
        u_spi.expect_word(GEOMETRY_BASE + 9'd5, 32'h1111_2222, "table after a write begun in reset");

        // Read with rst_n pulsed in its data phase
        u_spi.write_word(REG_SCRATCH, 32'hFFFF_FFFF);
        frame   = {1'b0, 6'b0, REG_SCRATCH, 8'h00, 32'h0};
        sampled = '0;
        u_spi.select();
        u_spi.shift(frame, 55, 26, sampled);
        assert_reset();
        #150.0;
        release_reset();
        u_spi.shift(frame, 25, 0, sampled);
        u_spi.deselect();
        if (sampled[25:0] !== '0) begin
            fail($sformatf("spi_miso not 0 after rst_n in a read: %b", sampled[25:0]));
        end
        u_spi.expect_word(REG_ID, ID_VALUE, "read after a read with rst_n pulsed");
        u_spi.expect_word(REG_SCRATCH, 32'h0, "SCRATCH after rst_n");
        u_spi.expect_word(GEOMETRY_BASE + 9'd5, 32'h1111_2222, "geometry word at the end");
    endtask

    // -----------------------------------------------------------------------
    // Run: resets in mid-traffic
    // -----------------------------------------------------------------------
    task automatic run_resets();
        realtime     edge_time;
        logic [31:0] data;

        apply_reset();
        configure(0, 32'h0);
        load_geometry(0);

        // rst_n during a search with the next capture running
        start_frame(0);
        wait_busy_low(POLL_NS);
        start_frame(0);
        wait_element(30);
        assert_reset();
        #20.0;
        check_pin(law_valid, 1'b0, "law_valid in reset");
        if (law_data !== 16'h0) fail($sformatf("law_data %h in reset", law_data));
        pulse_trigger();
        u_spi.transfer(0, REG_ID, 32'h0, 56, data);
        if (data !== 32'h0) fail($sformatf("read during reset returned %h", data));
        wait_cycles(5);
        release_reset();
        #10.0;
        u_spi.expect_word(REG_ID, ID_VALUE, "read right after rst_n");
        check_reset_values("after rst_n in a frame");
        wait_echo_idle();
        pause_cycles(500);
        u_spi.expect_word(REG_STATUS, 32'h1, "STATUS after the rest of the windows");
        check_pin(law_valid, 1'b0, "law_valid after rst_n");

        // New configuration and table
        check_geometry(0, "geometry kept over rst_n");
        configure(1, 32'h0);
        load_geometry(1);

        // Abort during a readout
        start_frame(1);
        while (!(u_law.in_frame && u_law.word_count >= 1900)) #(POLL_NS);
        u_spi.begin_write(REG_CONTROL, CONTROL_RUN | CONTROL_ABORT);
        while (u_law.word_count < 2048) @(negedge law_clk);
        u_law.allow_cut();
        u_spi.finish_write();
        edge_time = u_spi.last_rising_edge;
        check_law_valid_falls(edge_time);
        check_busy_falls(edge_time, "abort during readout");

        // Trigger in the first cycles after the abort
        start_frame(1);
        if (accept_time[accept_time.size() - 1] - edge_time > 300.0) begin
            fail($sformatf("first trigger after the abort only %0.1f ns after it",
                           accept_time[accept_time.size() - 1] - edge_time));
        end

        // Abort during a search, with a trigger at the abort edge
        wait_busy_low(POLL_NS);
        pause_cycles(20000);
        u_law.drop_expected();
        u_spi.begin_write(REG_CONTROL, CONTROL_RUN | CONTROL_ABORT);
        fork
            begin
                #(25.0 + 0.5 * period_ns);
                pulse_trigger();
            end
        join_none
        u_spi.finish_write();
        edge_time = u_spi.last_rising_edge;
        pause_cycles(200);
        check_pin(law_valid, 1'b0, "law_valid after an abort in the search");
        u_spi.read_word(REG_STATUS, data);
        if (data[0] === 1'b1) begin
            note("trigger at the abort edge was taken");
            u_law.expect_frame(1);
            fork
                send_echo_after(edge_time, 1);
            join_none
        end else begin
            note("trigger at the abort edge was refused or cleared by the abort");
            if (data[STATUS_TRIG_REFUSED]) clear_status(32'h4);
            start_frame(1);
        end
        u_spi.expect_word(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT after two aborts");

        // Clean frame
        wait_frames(1);
        u_spi.expect_word(REG_FRAME_COUNT, 32'h1, "FRAME_COUNT after the clean frame");
        u_spi.expect_masked(REG_STATUS, 32'h1E, 32'h2, "STATUS after the clean frame");
        if (u_law.frames_cut != 1) fail($sformatf("%0d readouts cut, expected 1", u_law.frames_cut));
    endtask

    // -----------------------------------------------------------------------
    // Run: triggers faster than the search
    // -----------------------------------------------------------------------
    task automatic run_fast_triggers();
        int          accepted   = 0;
        int          refused    = 0;
        int          undecided  = 0;
        int          taken_busy = 0;
        bit          stop       = 0;
        logic [31:0] data;
        int          lanes;
        realtime     abort_latency;
        realtime     search_period;
        realtime     search_end;
        real         nominal_cycles;

        apply_reset();
        configure(0, 32'h0);
        load_geometry(0);
        measure_abort_latency(abort_latency);
        pause_cycles(20);

        fork
            while (!stop) begin
                realtime trigger_time;
                logic    busy_at_trigger;
                bit      quiet_before;
                bit      low_through;
                bit      high_through;

                trigger_time    = $realtime;
                busy_at_trigger = busy;
                quiet_before    = busy_changed < trigger_time - 3.0 * period_ns;
                fork
                    pulse_trigger();
                join_none

                // The trigger is decided about three core cycles after its
                // edge. A low busy rises only through an acceptance in this
                // run, so a refusal fails when busy stayed low until two
                // cycles after the edge. A trigger may be taken while busy
                // still shows high, in the cycle the pipeline becomes free,
                // so such acceptances are only counted.
                pause_cycles(2);
                low_through = busy_at_trigger === 1'b0 && quiet_before
                              && busy_changed < trigger_time - 3.0 * period_ns;
                #(2.5 * period_ns);
                high_through = busy_at_trigger === 1'b1 && quiet_before
                               && busy_changed < trigger_time - 3.0 * period_ns;
                #300.0;
                u_spi.read_word(REG_STATUS, data);
                if (data[STATUS_TRIG_REFUSED]) begin
                    refused++;
                    if (low_through) fail("trigger refused while busy was low");
                    else if (!high_through) undecided++;
                    clear_status(32'h4);
                    u_spi.expect_masked(REG_STATUS, 32'h4, 32'h0, "TRIG_REFUSED after clear");
                end else begin
                    if (!low_through) taken_busy++;
                    if (accepted < 3) begin
                        u_law.expect_frame(0);
                        accept_time.push_back(trigger_time);
                        fork
                            send_echo_after(trigger_time, 0);
                        join_none
                    end
                    accepted++;
                    if (accepted == 3) stop = 1;
                end
                #(20000.0 - ($realtime - trigger_time));
            end
        join_none

        wait_frames(2);
        while (!stop) #(1000.0);
        #20000.0;
        note($sformatf("%0d triggers taken (%0d with busy high), %0d refused (%0d near a busy edge)",
                       accepted, taken_busy, refused, undecided));
        if (refused < 10) fail($sformatf("only %0d triggers refused", refused));
        if (accepted != 3) fail($sformatf("%0d triggers taken, expected 3", accepted));
        u_spi.expect_word(REG_FRAME_COUNT, 32'h2, "FRAME_COUNT");

        // Abort in the last cycle of the third search
        // A search that ends hands its frame to the readout in the next
        // cycle, unless an abort request or pulse is in that cycle. The first
        // two searches each ended with a frame waiting behind them, so busy
        // fell at their hand-over edges, one search period apart, and the
        // third hands over one period after the second. The abort pulse goes
        // into the third search's last cycle, where it raises busy at the
        // hand-over edge. The frame is dropped and no readout may start.
        u_spi.read_word(REG_CONFIG, data);
        lanes          = (data[3:0] == 0) ? 8 : int'(data[3:0]);
        nominal_cycles = 128.0 * ((64 + lanes - 1) / lanes) * 256.0;
        if (busy_fall_time.size() < 2) begin
            fail("busy fell fewer than two times");
            return;
        end
        search_end    = busy_fall_time[busy_fall_time.size() - 1];
        search_period = search_end - busy_fall_time[busy_fall_time.size() - 2];
        if (search_period < 0.99 * nominal_cycles * period_ns
            || search_period > 1.01 * nominal_cycles * period_ns) begin
            fail($sformatf("last two busy falls %0.0f cycles apart, expected about %0.0f",
                           search_period / period_ns, nominal_cycles));
            return;
        end
        u_law.drop_expected();
        abort_before(search_end + search_period, abort_latency, "abort at the end of a search");
        pause_cycles(2000);
        check_pin(law_valid, 1'b0, "law_valid after an abort at the end of a search");
        check_pin(busy, 1'b0, "busy after an abort at the end of a search");
        u_spi.expect_word(REG_FRAME_COUNT, 32'h2, "FRAME_COUNT after an abort at the end of a search");
    endtask

    // -----------------------------------------------------------------------
    // Run: abort in a capture
    // -----------------------------------------------------------------------
    // Starts a frame and aborts it the given number of cycles after its
    // last window. busy must still be high then, or the abort would find the
    // front done.
    task automatic abort_front(input int cycles, input string what);
        realtime edge_time;

        start_frame(0);
        u_law.drop_expected();
        wait_echo_idle();
        pause_cycles(cycles);
        check_pin(busy, 1'b1, {what, ": busy before the abort"});
        u_spi.write_word(REG_CONTROL, CONTROL_RUN | CONTROL_ABORT);
        edge_time = u_spi.last_rising_edge;
        check_busy_falls(edge_time, what);
    endtask

    task automatic run_abort_capture();
        realtime edge_time;

        apply_reset();
        configure(0, 32'h0);
        load_geometry(0);

        // The extraction takes about 11,000 cycles after the last window and
        // the fit about 16,000 more.
        abort_front(3000, "abort in the extraction");
        abort_front(19000, "abort in the fit");

        start_frame(0);
        u_law.drop_expected();
        wait_element(18);
        u_spi.begin_write(REG_CONTROL, CONTROL_RUN | CONTROL_ABORT);
        while (u_echo.element_now < 20 || (u_echo.element_now == 20 && u_echo.sample_now < 64)) begin
            @(negedge echo_clk);
        end
        if (u_echo.element_now != 20) fail($sformatf("abort landed in element %0d", u_echo.element_now));
        u_spi.finish_write();
        edge_time = u_spi.last_rising_edge;
        check_busy_falls(edge_time, "abort in a capture");

        // New frame while the old windows still arrive
        start_frame(0);
        if (!u_echo.sending) fail("old windows ended before the new trigger");
        wait_frames(1);
        u_spi.expect_word(REG_FRAME_COUNT, 32'h1, "FRAME_COUNT");
        u_spi.expect_masked(REG_STATUS, 32'h1E, 32'h2, "STATUS");
    endtask

    // -----------------------------------------------------------------------
    // Run: memory BIST
    // -----------------------------------------------------------------------
    task automatic run_bist();
        longint      start_cycle;
        longint      bist_cycles;
        int          blocked_words[8] = '{7, 39, 71, 103, 135, 167, 199, 231};
        logic [31:0] data;
        int          lanes;
        realtime     search_start;
        realtime     front_ns;
        realtime     search_ns;
        real         search_delay;
        int          writes;

        apply_reset();
        configure(0, 32'h8);

        u_spi.write_word(REG_CONTROL, CONTROL_RUN | CONTROL_BIST_START);
        start_cycle = core_cycle;
        u_spi.expect_masked(REG_STATUS, 32'h11F, 32'h101, "STATUS with BIST running");
        u_spi.expect_word(REG_CONTROL, 32'h1, "CONTROL with BIST running");
        check_pin(busy, 1'b1, "busy with BIST running");
        pulse_trigger();
        wait_cycles(10);
        u_spi.expect_masked(REG_STATUS, 32'h4, 32'h4, "TRIG_REFUSED for a trigger during BIST");
        clear_status(32'h4);

        // Abort and table access while the BIST runs
        // The BIST owns the table, so every read gives 0 and every write is
        // dropped. Writes that land after the March of the geometry macro
        // would stay in the table, where the reads after the BIST find them.
        u_spi.write_word(REG_CONTROL, CONTROL_RUN | CONTROL_ABORT);
        u_spi.expect_masked(REG_STATUS, 32'h100, 32'h100, "BIST_RUNNING after an abort");
        foreach (blocked_words[i]) begin
            pause_cycles(4000);
            u_spi.read_word(GEOMETRY_BASE + 9'(blocked_words[i]), data);
            if (data !== 32'h0) fail($sformatf("geometry read during BIST returned %h", data));
            u_spi.write_word(GEOMETRY_BASE + 9'(blocked_words[i]), 32'hA5C3_0000 | 32'(i));
            if (irq === 1'b1) fail("BIST ended before the table accesses were done");
        end

        while (irq !== 1'b1 && core_cycle - start_cycle < 80000) #(POLL_NS);
        if (irq !== 1'b1) fail("BIST_DONE not seen within 80,000 core cycles");
        bist_cycles = core_cycle - start_cycle;
        note($sformatf("BIST finished %0d core cycles after BIST_START", bist_cycles));

        u_spi.expect_word(REG_STATUS, 32'h8, "STATUS after BIST");
        u_spi.expect_word(REG_BIST_RESULT, 32'h0, "BIST_RESULT");
        for (int word = 0; word < GEOMETRY_WORDS; word += 51) begin
            u_spi.expect_word(GEOMETRY_BASE + 9'(word), 32'h0, "geometry word after BIST");
        end
        foreach (blocked_words[i]) begin
            u_spi.expect_word(GEOMETRY_BASE + 9'(blocked_words[i]), 32'h0,
                              "geometry word written during BIST");
        end
        clear_status(32'h8);
        u_spi.expect_word(REG_STATUS, 32'h0, "STATUS after BIST_DONE clear");
        check_pin(irq, 1'b0, "irq after BIST_DONE clear");

        // Second case after the table reload
        u_spi.write_word(REG_IRQ_ENABLE, 32'h10);
        load_geometry(1);
        start_frame(1);

        // BIST refused with a frame in the pipeline
        wait_element(5);
        u_spi.write_word(REG_CONTROL, CONTROL_RUN | CONTROL_BIST_START);
        u_spi.expect_masked(REG_STATUS, 32'h118, 32'h10, "STATUS after BIST_START during a capture");
        check_pin(irq, 1'b1, "irq with BIST_REFUSED enabled");
        clear_status(32'h10);
        wait_busy_low(POLL_NS);
        search_start = busy_changed;
        front_ns     = search_start - accept_time[accept_time.size() - 1];
        pause_cycles(1000);
        u_spi.write_word(REG_CONTROL, CONTROL_RUN | CONTROL_BIST_START);
        u_spi.expect_masked(REG_STATUS, 32'h118, 32'h10, "STATUS after BIST_START during a search");
        clear_status(32'h10);

        // Frame whose search starts in the readout of the first
        // busy fell when the first search started. The second trigger is
        // placed so that its front ends about 4,000 cycles after that search,
        // and the conversion of its first laws then meets the readout's reads
        // of the law bank. The exact 4,008 cycles were chosen so that a
        // conversion write lands on a readout read and is held. A few cycles
        // either way lose that meeting.
        u_spi.read_word(REG_CONFIG, data);
        lanes     = (data[3:0] == 0) ? 8 : int'(data[3:0]);
        search_ns = 128.0 * ((64 + lanes - 1) / lanes) * 256.0 * period_ns;
        #(search_start + search_ns - front_ns + (4008.0 + meeting_shift) * period_ns - $realtime);
        writes = held_writes;
        start_frame(1);

        // The frames leave the port one search time apart plus the delay of
        // the second search, which must fall inside the first readout.
        wait_frames(2);
        check_meeting("conversion write held by a readout read", write_probes, held_writes - writes);
        search_delay = (u_law.frame_end_time[1] - u_law.frame_end_time[0] - search_ns) / period_ns;
        note($sformatf("second search started about %0.0f cycles after the first ended", search_delay));
        if (search_delay < 1000.0 || search_delay > 12000.0) begin
            fail("second search did not start inside the first readout");
        end
        u_spi.expect_word(REG_BIST_RESULT, 32'h0, "BIST_RESULT after the frames");
        u_spi.expect_word(REG_FRAME_COUNT, 32'h2, "FRAME_COUNT after the frames");
        u_spi.expect_masked(REG_STATUS, 32'h11E, 32'h2, "STATUS after the frames");
    endtask

    // -----------------------------------------------------------------------
    // Run: second case
    // -----------------------------------------------------------------------
    // rst_n is pulsed with echo_clk stopped, and the clock starts again only
    // after the trigger, with a tagged window whose first sample is taken at
    // the third echo_clk edge after rst_n rose. The echo side leaves reset at
    // the second edge and opens its window gate two edges later, so that
    // window must be dropped. An echo reset released at once would take it.
    // Two untagged windows follow, as from a firing that the chip did not ask
    // for, and must be dropped too.
    task automatic run_curved();
        realtime trigger_time;

        apply_reset();
        configure(1, 32'h0);
        load_geometry(1);

        // Reset with the echo clock stopped
        echo_clock_held = 1;
        #20.0;
        assert_reset();
        wait_cycles(20);
        @(negedge core_clk);
        release_reset();
        wait_cycles(8);
        configure(1, 32'h0);

        wait_busy_low(20.0);
        trigger_time = $realtime;
        pulse_trigger();
        check_pin(busy, 1'b1, "busy after the trigger");
        u_law.expect_frame(1);

        // Window at the third edge of the restarted clock
        #(trigger_time + 1200.0 - $realtime);
        echo_clock_held = 0;
        u_echo.send_single_window(0, 1);
        if (echo_first_edge != 3) begin
            fail($sformatf("early window starts at echo_clk edge %0d after rst_n, expected 3", echo_first_edge));
        end
        u_echo.send_frame(0, 0, ELEMENTS - 2);
        send_echo_after(trigger_time, 1);
        wait_frames(1);
        u_spi.expect_word(REG_FRAME_COUNT, 32'h1, "FRAME_COUNT");
    endtask

    // -----------------------------------------------------------------------
    // Run: test clocking
    // -----------------------------------------------------------------------
    // With test_mode high every domain runs on core_clk, so the forwarded
    // law_clk follows core_clk, in reset too. The law monitor stays off,
    // because the layout netlist puts the scan chain ends on law_data[3:0].
    int law_clk_errors = 0;
    int law_clk_checks = 0;

    task automatic check_law_clk_follows(input int cycles);
        repeat (cycles) begin
            @(posedge core_clk);
            #(0.25 * period_ns);
            law_clk_checks++;
            if (law_clk !== 1'b1) law_clk_errors++;
            @(negedge core_clk);
            #(0.25 * period_ns);
            law_clk_checks++;
            if (law_clk !== 1'b0) law_clk_errors++;
        end
    endtask

    task automatic run_test_mode();
        test_mode = 1'b1;
        #100.0;
        check_law_clk_follows(20);
        assert_reset();
        check_law_clk_follows(20);
        @(negedge core_clk);
        release_reset();
        outputs_checked = 1'b1;
        check_law_clk_follows(200);
        if (law_clk_errors != 0) begin
            fail($sformatf("law_clk missed core_clk in %0d of %0d half periods in test mode",
                           law_clk_errors, law_clk_checks));
        end
        check_pin(busy, 1'b1, "busy in test mode");
        check_pin(irq, 1'b0, "irq in test mode");
        check_pin(law_valid, 1'b0, "law_valid in test mode");
        if (law_data[15:4] !== '0) fail($sformatf("law_data %h in test mode", law_data));
    endtask

    // -----------------------------------------------------------------------
    // Bound checkers
    // -----------------------------------------------------------------------
    // A checker that is bound but found nothing to check fails the run.
    function automatic void check_bound_checkers();
        if (gate_checkers > 0) begin
            note($sformatf("%0d clock gates checked over %0d clock periods", gate_checkers, gate_edges_checked));
            if (gate_edges_checked == 0) fail("clock gate checkers saw no clock period");
        end
        if (reset_checkers > 0) begin
            note($sformatf("%0d domain reset releases checked", reset_releases_checked));
            if (reset_domains != 3) begin
                fail($sformatf("%0d domain reset bypass cells found, expected 3", reset_domains));
            end else if (reset_releases_checked < 3) begin
                fail("domain reset checkers saw fewer than three releases");
            end
        end
    endfunction

    // -----------------------------------------------------------------------
    // Run selection
    // -----------------------------------------------------------------------
    string   test_name;
    string   first_case;
    string   other_case;
    realtime time_limit;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        // Each run takes a second case of its own, to vary the data
        case (test_name)
            "workload": other_case = "flat_shear";
            "resets":   other_case = "tilted";
            "bist":     other_case = "concave";
            default:    other_case = "curved";
        endcase
        if (!$value$plusargs("case=%s", first_case)) first_case = "flat";
        void'($value$plusargs("case2=%s", other_case));
        void'($value$plusargs("meeting_shift=%d", meeting_shift));

        case (test_name)
            "workload":      time_limit = 10.0e6;
            "registers":     time_limit = 1.5e6;
            "spi_reset":     time_limit = 0.5e6;
            "resets":        time_limit = 10.0e6;
            "fast_triggers": time_limit = 9.0e6;
            "abort_capture": time_limit = 6.0e6;
            "bist":          time_limit = 9.0e6;
            "curved":        time_limit = 5.0e6;
            "test_mode":     time_limit = 0.1e6;
            default:         time_limit = 1.0e3;
        endcase

        fork
            begin
                #(time_limit);
                fail($sformatf("watchdog: run %s not finished after %0.0f us", test_name,
                               time_limit / 1000.0));
                finish_bench();
            end
        join_none

        if (test_name != "registers" && test_name != "spi_reset" && test_name != "test_mode") begin
            void'(load_case(0, first_case));
            void'(load_case(1, other_case));
            if (case_name[0] == "" || case_name[1] == "") finish_bench();
        end

        note($sformatf("run %s, core_clk period %0.3f ns", test_name, period_ns));
        case (test_name)
            "workload":      run_workload();
            "registers":     run_registers();
            "spi_reset":     run_spi_reset();
            "resets":        run_resets();
            "fast_triggers": run_fast_triggers();
            "abort_capture": run_abort_capture();
            "bist":          run_bist();
            "curved":        run_curved();
            "test_mode":     run_test_mode();
            default:         fail($sformatf("unknown run %s", test_name));
        endcase
        finish_bench();
    end

    task automatic finish_bench();
        note($sformatf("%0d law words compared, %0d frames read out, %0d core cycles",
                       u_law.words_checked, u_law.frames_done, core_cycle));
        check_bound_checkers();
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", error_count);
            $error("BENCH FAIL");
        end
        $finish;
    endtask

endmodule
