// ---------------------------------------------------------------------------
// frame_completion_tb.sv   Frame count against an abort at the last word
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module frame_completion_tb;

    // Frame and unit model settings
    localparam int FRAME_WORDS    = 8192;
    localparam int FRAME_READS    = 2048;
    localparam int LAST_WORD      = FRAME_WORDS - 1;
    localparam int PREDICT_WORD   = LAST_WORD - 32;
    localparam int FIRST_POSITION = -6;
    localparam int LAST_POSITION  = 6;
    localparam int FRONT_CYCLES   = 20;
    localparam int SEARCH_CYCLES  = 30;
    localparam int BIST_CYCLES    = 40;
    localparam int START_LIMIT    = 200;
    localparam int FRAME_LIMIT    = 3 * FRAME_WORDS;
    localparam int SETTLE_CYCLES  = 40;

    // Clock and reset
    real     period_ns;
    longint  half;
    longint  period;

    logic    core_clk;
    logic    rst_n_pad;
    logic    clk;
    logic    clk_law;
    logic    rst_n;
    logic    law_rst_n;
    logic    div_phase;
    logic    law_clk;
    logic    unused_echo_clk;
    logic    unused_spi_clk;
    logic    unused_echo_rst_n;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 8.51;
        end
        half   = longint'(period_ns * 500.0);
        period = 2 * half;
        core_clk = 1'b0;
        forever #(half) core_clk = !core_clk;
    end

    clock_reset u_clock_reset (
        .core_clk_pad(core_clk),
        .echo_clk_pad(1'b0),
        .spi_clk_pad (1'b0),
        .rst_n_pad   (rst_n_pad),
        .test_mode   (1'b0),
        .clk_core    (clk),
        .clk_echo    (unused_echo_clk),
        .clk_spi     (unused_spi_clk),
        .clk_law     (clk_law),
        .rst_core_n  (rst_n),
        .rst_echo_n  (unused_echo_rst_n),
        .rst_law_n   (law_rst_n),
        .div_phase   (div_phase),
        .law_clk_out (law_clk)
    );

    // Frame control
    logic        trigger;
    logic        run;
    logic        abort_request;
    logic        busy;
    logic        pipeline_abort;
    logic        front_start;
    logic        front_bank;
    logic        front_busy;
    logic        front_done;
    logic        search_start;
    logic        search_bank;
    logic        search_busy;
    logic        search_done;
    logic        readout_start;
    logic        readout_busy;
    logic        readout_done;
    logic        bist_start;
    logic        bist_busy;
    logic        bist_done;
    logic        bist_running;
    logic        frame_done;
    logic        trig_refused;
    logic        bist_refused;
    logic [15:0] frame_count;

    frame_control u_frame (
        .clk           (clk),
        .rst_n         (rst_n),
        .trigger       (trigger),
        .run           (run),
        .abort_request (abort_request),
        .bist_request  (1'b0),
        .busy          (busy),
        .pipeline_abort(pipeline_abort),
        .front_start   (front_start),
        .front_bank    (front_bank),
        .front_busy    (front_busy),
        .front_done    (front_done),
        .search_start  (search_start),
        .search_bank   (search_bank),
        .search_busy   (search_busy),
        .search_done   (search_done),
        .readout_start (readout_start),
        .readout_busy  (readout_busy),
        .readout_done  (readout_done),
        .bist_start    (bist_start),
        .bist_busy     (bist_busy),
        .bist_done     (bist_done),
        .bist_running  (bist_running),
        .frame_done    (frame_done),
        .trig_refused  (trig_refused),
        .bist_refused  (bist_refused),
        .frame_count   (frame_count)
    );

    // Law readout and bank
    logic         law_ren;
    logic [10:0]  law_addr;
    logic [63:0]  law_rdata;
    logic [15:0]  law_data;
    logic         law_valid;
    logic [255:0] unused_macro_rdata;

    law_readout u_readout (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .start        (readout_start),
        .abort        (pipeline_abort),
        .busy         (readout_busy),
        .done         (readout_done),
        .law_ren      (law_ren),
        .law_addr     (law_addr),
        .law_rdata    (law_rdata),
        .law_clk_div  (clk_law),
        .law_rst_n    (law_rst_n),
        .div_phase    (div_phase),
        .law_data_out (law_data),
        .law_valid_out(law_valid)
    );

    sram_bank u_bank (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .men        (law_ren),
        .wen        (1'b0),
        .ren        (law_ren),
        .addr       (law_addr),
        .din        (64'd0),
        .rdata      (law_rdata),
        .bist_en    (4'd0),
        .bist_men   (4'd0),
        .bist_wen   (1'b0),
        .bist_ren   (1'b0),
        .bist_addr  (9'd0),
        .bist_din   (64'd0),
        .macro_rdata(unused_macro_rdata)
    );

    // Word values
    function automatic logic [15:0] law_word(input int frame, input int index);
        return 16'((index * 37 + frame * 4099) ^ 16'h5a5a);
    endfunction

    function automatic logic [63:0] bank_word(input int frame, input int address);
        return {law_word(frame, 4 * address + 3), law_word(frame, 4 * address + 2),
                law_word(frame, 4 * address + 1), law_word(frame, 4 * address)};
    endfunction

    task automatic poke(input int address, input logic [63:0] value);
        case (address / 512)
            0: u_bank.g_macro[0].u_sram.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address % 512] = value;
            1: u_bank.g_macro[1].u_sram.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address % 512] = value;
            2: u_bank.g_macro[2].u_sram.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address % 512] = value;
            default: u_bank.g_macro[3].u_sram.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address % 512] = value;
        endcase
    endtask

    // Unit models
    int front_timer;
    int search_timer;
    int bist_timer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_timer  <= 0;
            search_timer <= 0;
            bist_timer   <= 0;
        end else begin
            if (pipeline_abort) begin
                front_timer <= 0;
            end else if (front_start) begin
                front_timer <= FRONT_CYCLES;
            end else if (front_timer > 0) begin
                front_timer <= front_timer - 1;
            end
            if (pipeline_abort) begin
                search_timer <= 0;
            end else if (search_start) begin
                search_timer <= SEARCH_CYCLES;
            end else if (search_timer > 0) begin
                search_timer <= search_timer - 1;
            end
            if (bist_start) begin
                bist_timer <= BIST_CYCLES;
            end else if (bist_timer > 0) begin
                bist_timer <= bist_timer - 1;
            end
        end
    end

    assign front_busy  = (front_timer > 0);
    assign front_done  = (front_timer == 1) && !pipeline_abort;
    assign search_busy = (search_timer > 0);
    assign search_done = (search_timer == 1) && !pipeline_abort;
    assign bist_busy   = (bist_timer > 0);
    assign bist_done   = (bist_timer == 1);

    // Frame record
    int      errors;
    int      frame;
    int      words_taken;
    bit      stream_ended;
    longint  predicted_e1;
    longint  measured_e1;
    longint  handoff_time;
    longint  pulse_time;
    longint  done_time;
    longint  step_time;
    int      pulse_count;
    int      done_count;
    int      readout_starts;
    logic [15:0] count_seen;

    // Abort request
    // A core register pulsed for one cycle, as the register file drives it.
    // The time is set by the receiver 31 law_clk cycles ahead of E1.
    bit      abort_armed;
    int      abort_position;
    longint  abort_time;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abort_request <= 1'b0;
        end else begin
            abort_request <= abort_armed && ($time == abort_time);
        end
    end

    // Receiver
    // Sampled on the law_clk rising edge, as the receiver does. Word w is
    // launched two core cycles before it is sampled, and the stream has no
    // gaps, so word PREDICT_WORD gives E1, the edge that launches the last
    // word.
    always @(posedge law_clk) begin
        if (law_rst_n) begin
            if (law_valid) begin
                if (stream_ended) begin
                    $error("frame %0d: law_valid high again after %0d words", frame, words_taken);
                    errors++;
                end
                if (words_taken < FRAME_WORDS && law_data !== law_word(frame, words_taken)) begin
                    $error("frame %0d: word %0d is %h, expected %h", frame, words_taken, law_data,
                           law_word(frame, words_taken));
                    errors++;
                end
                if (words_taken == PREDICT_WORD) begin
                    predicted_e1 = $time + 2 * (LAST_WORD - 1 - PREDICT_WORD) * period;
                    abort_time   = predicted_e1 + (abort_position - 1) * period;
                end
                if (words_taken == LAST_WORD) begin
                    measured_e1 = $time - 2 * period;
                end
                words_taken++;
            end else begin
                if (law_data !== 16'd0) begin
                    $error("frame %0d: law_data %h while law_valid is low", frame, law_data);
                    errors++;
                end
                if (words_taken != 0) begin
                    stream_ended = 1'b1;
                end
            end
        end
    end

    // Core edge monitor
    // Sampled in the middle of each core cycle and timed at the edge before.
    always @(negedge clk) begin
        if (rst_n) begin
            if (pipeline_abort) begin
                pulse_count++;
                pulse_time = $time - half;
            end
            if (frame_done) begin
                done_count++;
                done_time = $time - half;
            end
            if (frame_count !== count_seen) begin
                step_time  = $time - half;
                count_seen = frame_count;
            end
            if (readout_start) begin
                readout_starts++;
            end
            if (handoff_time < 0 && u_readout.handoff_valid
                && u_readout.handoff_data === law_word(frame, LAST_WORD)) begin
                handoff_time = $time - half;
            end
            if (bist_start || bist_running) begin
                $error("BIST started without a request");
                errors++;
            end
            if (trig_refused) begin
                $error("frame %0d: trigger refused", frame);
                errors++;
            end
        end
    end

    // Frame helper
    int      counted_frames;
    int      count_delay;
    int      done_delay;
    int      reference_count_delay;
    int      reference_done_delay;

    function automatic string signed_text(input longint value);
        return (value < 0) ? $sformatf("-%0d", -value) : $sformatf("+%0d", value);
    endfunction

    function automatic string edge_name(input longint time_value);
        if (time_value < 0 || predicted_e1 < 0) begin
            return "-";
        end
        return {"E1", signed_text((time_value - predicted_e1) / period)};
    endfunction

    function automatic string padded(input string text, input int width);
        string result = text;
        while (result.len() < width) begin
            result = {result, " "};
        end
        return result;
    endfunction

    task automatic run_frame(input bit with_abort, input int position, output int step);
        int    cycles;
        int    count_before;
        int    expected_words;
        bit    complete;
        string label;

        frame++;
        label = with_abort ? $sformatf("position %0d", position) : $sformatf("frame %0d", frame);
        for (int address = 0; address < FRAME_READS; address++) begin
            poke(address, bank_word(frame, address));
        end
        words_taken    = 0;
        stream_ended   = 1'b0;
        predicted_e1   = -1;
        measured_e1    = -1;
        handoff_time   = -1;
        pulse_time     = -1;
        done_time      = -1;
        step_time      = -1;
        pulse_count    = 0;
        done_count     = 0;
        readout_starts = 0;
        abort_position = position;
        abort_time     = -1;
        abort_armed    = with_abort;
        count_before   = int'(frame_count);

        // Trigger
        @(negedge clk);
        trigger = 1'b1;
        repeat (4) @(negedge clk);
        trigger = 1'b0;

        // Readout start and end
        cycles = 0;
        while (!readout_busy && cycles < START_LIMIT) begin
            @(negedge clk);
            cycles++;
        end
        if (!readout_busy) begin
            $error("%s: readout did not start", label);
            errors++;
        end
        cycles = 0;
        while (readout_busy && cycles < FRAME_LIMIT) begin
            @(negedge clk);
            cycles++;
        end
        if (readout_busy) begin
            $error("%s: readout still busy after %0d cycles", label, FRAME_LIMIT);
            errors++;
        end
        repeat (SETTLE_CYCLES) @(negedge clk);
        abort_armed = 1'b0;

        // Count against words
        step     = int'(frame_count) - count_before;
        complete = (words_taken == FRAME_WORDS);
        if (complete && (step != 1 || done_count != 1)) begin
            $error("%s: %0d words taken but the count stepped by %0d, frame_done high %0d cycles",
                   label, words_taken, step, done_count);
            errors++;
        end
        if (!complete && (step != 0 || done_count != 0)) begin
            $error("%s: %0d words taken but the count stepped by %0d, frame_done high %0d cycles",
                   label, words_taken, step, done_count);
            errors++;
        end

        // Expected outcome
        // Every word launched up to the edge at which the abort pulse rises
        // is sent, and a word is launched at every second core edge.
        expected_words = FRAME_WORDS;
        if (with_abort && position < 0) begin
            expected_words = FRAME_WORDS + (position - 1) / 2;
        end
        if (words_taken != expected_words) begin
            $error("%s: %0d words taken, expected %0d", label, words_taken, expected_words);
            errors++;
        end
        if (step != int'(expected_words == FRAME_WORDS)) begin
            $error("%s: count stepped by %0d, expected %0d", label, step, int'(expected_words == FRAME_WORDS));
            errors++;
        end

        // Edge timing
        if (predicted_e1 < 0) begin
            $error("%s: word %0d never reached the receiver", label, PREDICT_WORD);
            errors++;
        end
        if (measured_e1 >= 0 && measured_e1 != predicted_e1) begin
            $error("%s: last word launched at %s, not at E1", label, edge_name(measured_e1));
            errors++;
        end
        if (handoff_time >= 0 && handoff_time != predicted_e1 - period) begin
            $error("%s: hand-off loaded the last word at %s, not at E0", label, edge_name(handoff_time));
            errors++;
        end
        if (with_abort && (pulse_count != 1 || pulse_time != predicted_e1 + position * period)) begin
            $error("%s: %0d abort pulses, the last at %s, expected one at E1%s", label, pulse_count,
                   edge_name(pulse_time), signed_text(position));
            errors++;
        end
        if (!with_abort && pulse_count != 0) begin
            $error("%s: abort pulse without a request", label);
            errors++;
        end
        if (readout_starts != 1) begin
            $error("%s: %0d readout starts", label, readout_starts);
            errors++;
        end
        count_delay = (step > 0 && step_time >= 0) ? int'((step_time - predicted_e1) / period) : 0;
        done_delay  = (done_count > 0) ? int'((done_time - predicted_e1) / period) : 0;
        if (frame > 1 && step > 0
            && (count_delay != reference_count_delay || done_delay != reference_done_delay)) begin
            $error("%s: count at E1%s and frame_done at E1%s, in the first frame at E1%s and E1%s", label,
                   signed_text(count_delay), signed_text(done_delay), signed_text(reference_count_delay),
                   signed_text(reference_done_delay));
            errors++;
        end

        // Idle afterwards
        if (readout_busy || law_ren || law_valid || front_busy || search_busy || busy
            || !u_frame.pipeline_idle) begin
            $error("%s: not idle after the frame (readout %b, law_ren %b, law_valid %b, front %b, search %b, busy %b)",
                   label, readout_busy, law_ren, law_valid, front_busy, search_busy, busy);
            errors++;
        end
        counted_frames += int'(expected_words == FRAME_WORDS);
    endtask

    // Stimulus
    initial begin
        int step;
        int positions;
        errors        = 0;
        frame         = 0;
        counted_frames = 0;
        count_seen    = 16'd0;
        abort_armed   = 1'b0;
        abort_position = 0;
        abort_time    = -1;
        handoff_time  = -1;
        predicted_e1  = -1;
        pulse_count   = 0;
        done_count    = 0;
        readout_starts = 0;
        trigger       = 1'b0;
        run           = 1'b0;
        rst_n_pad     = 1'b0;
        #(10 * period);
        rst_n_pad = 1'b1;
        repeat (8) @(negedge clk);
        run = 1'b1;
        repeat (4) @(negedge clk);
        if (busy) begin
            $error("busy high with RUN set and the pipeline idle");
            errors++;
        end

        // Reference frame
        run_frame(1'b0, 0, step);
        reference_count_delay = count_delay;
        reference_done_delay  = done_delay;
        $display("NOTE  reference frame: %0d words, count %s, frame_count steps at %s, frame_done high at %s",
                 words_taken, signed_text(step), edge_name(step_time), edge_name(done_time));

        // Abort sweep
        $display("NOTE  position  abort pulse  words  count  frame_done  count at  done at");
        positions = 0;
        for (int position = FIRST_POSITION; position <= LAST_POSITION; position++) begin
            run_frame(1'b1, position, step);
            $display("NOTE  %8d  %s  %5d  %5s  %10d  %8s  %7s", position,
                     padded($sformatf("E%0d..E%0d", position + 1, position + 2), 11), words_taken,
                     signed_text(step), done_count, step > 0 ? edge_name(step_time) : "-",
                     done_count > 0 ? edge_name(done_time) : "-");
            run_frame(1'b0, 0, step);
            positions++;
        end

        // Totals
        if (int'(frame_count) != counted_frames) begin
            $error("frame_count %0d, expected %0d", frame_count, counted_frames);
            errors++;
        end
        $display("NOTE  sweep: %0d abort positions, %0d frames, %0d counted, frame_count %0d",
                 positions, frame, counted_frames, frame_count);
        $display("NOTE  completion: frame_count steps at E1%s, frame_done is high from E1%s to E1%s",
                 signed_text(reference_count_delay), signed_text(reference_done_delay),
                 signed_text(reference_done_delay + 1));
        if (errors == 0) begin
            $display("BENCH PASS frame_completion_tb");
        end else begin
            $display("BENCH FAIL frame_completion_tb: %0d errors", errors);
        end
        $finish;
    end

    // Time-out
    initial begin
        #1;
        #(longint'(2 * (LAST_POSITION - FIRST_POSITION + 2)) * FRAME_LIMIT * period);
        $error("time-out");
        $display("BENCH FAIL frame_completion_tb: time-out");
        $finish;
    end

endmodule
