// ---------------------------------------------------------------------------
// law_monitor.sv   Law port monitor and scoreboard
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module law_monitor
    import beigel_flp_tb_pkg::*;
(
    input  logic        law_clk,
    input  logic        law_valid,
    input  logic [15:0] law_data,
    input  logic        enable
);

    int      expected_case [$];
    int      current_case         = -1;
    bit      in_frame             = 0;
    int      word_count           = 0;
    int      frame_errors         = 0;
    int      frames_done          = 0;
    int      frames_cut           = 0;
    int      words_checked        = 0;
    bit      cut_allowed          = 0;
    longint  completion_cycle [$];
    realtime frame_end_time [$];
    realtime last_rising_edge     = 0.0;
    realtime previous_rising_edge = 0.0;
    int      period_errors        = 0;

    task automatic expect_frame(input int case_index);
        expected_case.push_back(case_index);
    endtask

    // Lets the frame now being read out (or the next one) end early, for a
    // soft abort during the readout.
    task automatic allow_cut();
        cut_allowed = 1;
    endtask

    function automatic void drop_expected();
        expected_case.delete();
    endfunction

    // -----------------------------------------------------------------------
    // Word compare
    // -----------------------------------------------------------------------
    // The port changes after the rising edge of law_clk, so sampling on the
    // falling edge sees the word that the FPGA takes on the next rising edge.
    always @(negedge law_clk) begin
        if (enable) begin
            if ($isunknown(law_valid)) begin
                fail($sformatf("law_valid is %b", law_valid));
            end else if (law_valid) begin
                if (!in_frame) begin
                    in_frame     = 1;
                    word_count   = 0;
                    frame_errors = 0;
                    if (expected_case.size() == 0) begin
                        fail("law_valid rose with no frame expected");
                        current_case = -1;
                    end else begin
                        current_case = expected_case.pop_front();
                    end
                end
                if (current_case >= 0 && word_count < FRAME_WORDS) begin
                    words_checked++;
                    if (law_data !== laws[current_case][word_count]) begin
                        frame_errors++;
                        if (frame_errors <= 8) begin
                            fail($sformatf("law word %0d (law %0d element %0d) of case %s: %h, expected %h",
                                           word_count, word_count / ELEMENTS, word_count % ELEMENTS,
                                           case_name[current_case], law_data,
                                           laws[current_case][word_count]));
                        end else begin
                            error_count++;
                        end
                    end
                end
                word_count++;
                if (word_count == FRAME_WORDS + 1) begin
                    fail("law_valid high for more than 8192 law_clk cycles");
                end
            end else begin
                if (law_data !== 16'h0000) begin
                    fail($sformatf("law_data is %h while law_valid is low", law_data));
                end
                if (in_frame) begin
                    in_frame = 0;
                    if (word_count == FRAME_WORDS) begin
                        frames_done++;
                        completion_cycle.push_back(core_cycle);
                        frame_end_time.push_back($realtime);
                        note($sformatf("frame %0d read out at core cycle %0d, case %s, %0d word errors",
                                       frames_done, core_cycle,
                                       current_case >= 0 ? case_name[current_case] : "none",
                                       frame_errors));
                    end else if (cut_allowed) begin
                        frames_cut++;
                        note($sformatf("readout cut after %0d words", word_count));
                    end else begin
                        fail($sformatf("law_valid high for %0d law_clk cycles, expected 8192",
                                       word_count));
                    end
                    cut_allowed = 0;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Forwarded clock period
    // -----------------------------------------------------------------------
    task automatic restart_clock_check();
        last_rising_edge = 0.0;
    endtask

    always @(posedge law_clk) begin
        previous_rising_edge = last_rising_edge;
        last_rising_edge     = $realtime;
        if (enable && previous_rising_edge > 0.0 && period_errors < 4) begin
            if (last_rising_edge - previous_rising_edge < 2.0 * period_ns - 0.01
                || last_rising_edge - previous_rising_edge > 2.0 * period_ns + 0.01) begin
                period_errors++;
                fail($sformatf("law_clk period %0.3f ns, expected %0.3f ns",
                               last_rising_edge - previous_rising_edge, 2.0 * period_ns));
            end
        end
    end

endmodule
