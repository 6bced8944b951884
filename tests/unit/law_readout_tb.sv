// ---------------------------------------------------------------------------
// law_readout_tb.sv   Law port stream, write stall and abort checks
// ---------------------------------------------------------------------------
`timescale 1ns / 10ps

module law_readout_tb #(
    parameter real CORE_SKEW = 0.0
);

    localparam real PERIOD      = 8.51;
    localparam int  FRAME_WORDS = 8192;
    localparam int  FRAME_READS = 2048;

    logic        core_clk;
    logic        rst_n_pad;
    logic        test_mode;

    logic        clk;
    logic        core_clk_root;
    logic        divider_phase;
    logic        clk_law;
    logic        rst_n;
    logic        law_rst_n;
    logic        div_phase;
    logic        law_clk;
    logic        unused_echo_clk;
    logic        unused_spi_clk;
    logic        unused_echo_rst_n;

    logic        start;
    logic        abort;
    logic        busy;
    logic        done;
    logic        law_ren;
    logic [10:0] law_addr;
    logic [63:0] law_rdata;
    logic [15:0] law_data;
    logic        law_valid;

    logic        bank_men;
    logic        bank_wen;
    logic        bank_ren;
    logic [10:0] bank_addr;
    logic [63:0] bank_din;
    logic [255:0] unused_macro_rdata;

    logic        writer_on;
    logic        writer_wen;
    logic [10:0] writer_addr;
    logic [63:0] writer_din;
    logic        law_stall;

    int          errors;
    int          expected_frame;
    int          stream_index;
    int          stream_frames;
    int          valid_run;
    int          read_count;
    int          write_count;
    int          stall_count;
    int          burst_left;
    int          test_valid_count;
    logic        expect_cut;
    logic        abort_request;
    realtime     abort_time;
    int          done_count;
    logic        checking;

    // Clock and reset
    initial begin
        core_clk = 1'b0;
        forever #(PERIOD / 2.0) core_clk = !core_clk;
    end

    clock_reset u_clock_reset (
        .core_clk_pad(core_clk),
        .echo_clk_pad(1'b0),
        .spi_clk_pad (1'b0),
        .rst_n_pad   (rst_n_pad),
        .test_mode   (test_mode),
        .clk_core    (core_clk_root),
        .clk_echo    (unused_echo_clk),
        .clk_spi     (unused_spi_clk),
        .clk_law     (clk_law),
        .rst_core_n  (rst_n),
        .rst_echo_n  (unused_echo_rst_n),
        .rst_law_n   (law_rst_n),
        .div_phase   (divider_phase),
        .law_clk_out (law_clk)
    );

    // Clock skew
    // With CORE_SKEW above zero the core flops switch after the law clock
    // edge, as in silicon where hold is met. At zero the law registers see
    // values of the same edge, as in a plain RTL run of the chip.
    if (CORE_SKEW > 0.0) begin : g_skew
        assign #(CORE_SKEW) clk       = core_clk_root;
        assign #(CORE_SKEW) div_phase = divider_phase;
    end else begin : g_no_skew
        assign clk       = core_clk_root;
        assign div_phase = divider_phase;
    end

    // Device under test
    law_readout u_readout (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .start        (start),
        .abort        (abort),
        .busy         (busy),
        .done         (done),
        .law_ren      (law_ren),
        .law_addr     (law_addr),
        .law_rdata    (law_rdata),
        .law_clk_div  (clk_law),
        .law_rst_n    (law_rst_n),
        .div_phase    (div_phase),
        .law_data_out (law_data),
        .law_valid_out(law_valid)
    );

    // Law bank port
    // The readout owns the port whenever it reads, the writer otherwise.
    assign law_stall = law_ren;
    assign bank_men  = law_ren || writer_wen;
    assign bank_wen  = !law_ren && writer_wen;
    assign bank_ren  = law_ren;
    assign bank_addr = law_ren ? law_addr : writer_addr;
    assign bank_din  = writer_din;

    sram_bank u_bank (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .men        (bank_men),
        .wen        (bank_wen),
        .ren        (bank_ren),
        .addr       (bank_addr),
        .din        (bank_din),
        .rdata      (law_rdata),
        .bist_en    (4'd0),
        .bist_men   (4'd0),
        .bist_wen   (1'b0),
        .bist_ren   (1'b0),
        .bist_addr  (9'd0),
        .bist_din   (64'd0),
        .macro_rdata(unused_macro_rdata)
    );

    // Abort source
    // A core register, as in the frame controller, so that abort changes on
    // the same edges as the law clock.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abort <= 1'b0;
        end else begin
            abort <= abort_request;
        end
    end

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

    function automatic logic [63:0] peek(input int address);
        case (address / 512)
            0: return u_bank.g_macro[0].u_sram.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address % 512];
            1: return u_bank.g_macro[1].u_sram.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address % 512];
            2: return u_bank.g_macro[2].u_sram.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address % 512];
            default: return u_bank.g_macro[3].u_sram.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address % 512];
        endcase
    endfunction

    // Model writer
    // Writes the next frame in bursts of one law (16 words), each burst only
    // after the readout has read those words, as the search does. A stalled
    // request is held until the port is free.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_wen  <= 1'b0;
            writer_addr <= 11'd0;
            writer_din  <= 64'd0;
            write_count <= 0;
            burst_left  <= 0;
            stall_count <= 0;
        end else if (writer_wen && law_stall) begin
            stall_count <= stall_count + 1;
        end else if (burst_left != 0) begin
            writer_wen  <= 1'b1;
            writer_addr <= 11'(write_count);
            writer_din  <= bank_word(expected_frame + 1, write_count);
            write_count <= write_count + 1;
            burst_left  <= burst_left - 1;
        end else if (writer_on && write_count < FRAME_READS
                     && (read_count > write_count + 16 || read_count == FRAME_READS)) begin
            writer_wen  <= 1'b1;
            writer_addr <= 11'(write_count);
            writer_din  <= bank_word(expected_frame + 1, write_count);
            write_count <= write_count + 1;
            burst_left  <= 15;
        end else begin
            writer_wen <= 1'b0;
        end
    end

    // Read address check
    always @(posedge clk) begin
        if (rst_n && law_ren) begin
            if (int'(law_addr) != read_count % FRAME_READS) begin
                $error("read address %0d, expected %0d", law_addr, read_count % FRAME_READS);
                errors++;
            end
            read_count <= read_count + 1;
        end
    end

    // Law port check
    // Sampled on the law_clk rising edge, as the receiver does.
    always @(posedge law_clk) begin
        if (checking && law_rst_n) begin
            if (law_valid) begin
                if (law_data !== law_word(expected_frame, stream_index)) begin
                    $error("word %0d of frame %0d is %h, expected %h", stream_index, expected_frame,
                           law_data, law_word(expected_frame, stream_index));
                    errors++;
                end
                stream_index++;
                valid_run++;
            end else begin
                if (law_data !== 16'd0) begin
                    $error("law_data %h while law_valid is low", law_data);
                    errors++;
                end
                if (valid_run != 0 && !expect_cut) begin
                    if (valid_run != FRAME_WORDS) begin
                        $error("law_valid high for %0d cycles, expected %0d", valid_run, FRAME_WORDS);
                        errors++;
                    end
                    stream_frames++;
                end
                valid_run = 0;
            end
        end
    end

    // Test clocking count
    always @(posedge law_clk) begin
        if (test_mode && law_valid) begin
            test_valid_count++;
        end
    end

    // Done check
    always @(negedge clk) begin
        if (done) begin
            done_count++;
            if (!test_mode && (!law_valid || law_data !== law_word(expected_frame, FRAME_WORDS - 1))) begin
                $error("done before the last word reached the law port");
                errors++;
            end
        end
    end

    // Frame helper
    task automatic run_frame(input int frame, input bit with_writer);
        int cycles;
        expected_frame = frame;
        stream_index   = 0;
        read_count     = 0;
        writer_on      = with_writer;
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        cycles = 0;
        while (!done && cycles < 3 * FRAME_WORDS) begin
            @(negedge clk);
            cycles++;
        end
        if (!done) begin
            $error("frame %0d: no done pulse", frame);
            errors++;
        end
        @(negedge clk);
        if (busy) begin
            $error("frame %0d: busy after done", frame);
            errors++;
        end
        repeat (4) @(negedge clk);
        writer_on = 1'b0;
        $display("frame %0d: %0d cycles to done, %0d reads, %0d words, %0d writes, %0d stalled write cycles",
                 frame, cycles + 1, read_count, stream_index, write_count, stall_count);
        if (read_count != FRAME_READS || (checking && stream_index != FRAME_WORDS)) begin
            $error("frame %0d: %0d reads and %0d words", frame, read_count, stream_index);
            errors++;
        end
    endtask

    // Stimulus
    initial begin
        int frames_before;
        int dones_before;
        errors        = 0;
        stream_frames = 0;
        valid_run     = 0;
        done_count    = 0;
        checking      = 1'b0;
        expect_cut    = 1'b0;
        test_valid_count = 0;
        writer_on     = 1'b0;
        read_count    = 0;
        rst_n_pad     = 1'b0;
        test_mode     = 1'b0;
        start         = 1'b0;
        abort_request = 1'b0;
        expected_frame = 0;
        stream_index   = 0;
        for (int a = 0; a < FRAME_READS; a++) begin
            poke(a, bank_word(1, a));
        end
        repeat (5) @(negedge core_clk);
        rst_n_pad = 1'b1;
        repeat (8) @(negedge clk);
        checking = 1'b1;

        // Frame with a writer behind it
        run_frame(1, 1'b1);
        if (write_count != FRAME_READS || stall_count == 0) begin
            $error("writer: %0d writes, %0d stalls", write_count, stall_count);
            errors++;
        end
        for (int a = 0; a < FRAME_READS; a++) begin
            if (peek(a) !== bank_word(2, a)) begin
                $error("bank word %0d not written by the writer", a);
                errors++;
                break;
            end
        end

        // Back-to-back frame
        run_frame(2, 1'b0);

        // Abort in both divider phases
        for (int phase = 0; phase < 2; phase++) begin
            frames_before  = stream_frames;
            dones_before   = done_count;
            expected_frame = 2;
            stream_index   = 0;
            read_count     = 0;
            @(negedge clk);
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            repeat (3000 + phase * 7) @(negedge clk);
            while (div_phase != 1'(phase)) @(negedge clk);
            expect_cut    = 1'b1;
            abort_request = 1'b1;
            @(posedge abort);
            abort_request = 1'b0;
            abort_time = $realtime;
            #0.5;
            if (!law_valid) begin
                $error("abort in phase %0d: law_valid fell at the edge that raised abort", phase);
                errors++;
            end
            @(posedge law_clk);
            if ($realtime == abort_time) begin
                @(posedge law_clk);
            end
            #0.5;
            if (law_valid || law_data != 16'd0) begin
                $error("abort in phase %0d: law_valid still high after the next law_clk edge", phase);
                errors++;
            end
            @(negedge clk);
            if (busy || law_ren) begin
                $error("abort in phase %0d: readout not idle", phase);
                errors++;
            end
            repeat (20) @(negedge clk);
            if (done_count != dones_before) begin
                $error("abort in phase %0d: done pulse after abort", phase);
                errors++;
            end
            expect_cut = 1'b0;
            $display("abort in phase %0d after %0d words", phase, stream_index);
        end

        // Frame after abort
        run_frame(2, 1'b0);

        // Test clocking
        checking  = 1'b0;
        rst_n_pad = 1'b0;
        repeat (3) @(negedge core_clk);
        test_mode = 1'b1;
        repeat (3) @(negedge core_clk);
        rst_n_pad = 1'b1;
        repeat (4) @(negedge clk);
        run_frame(2, 1'b0);
        $display("test clocking: %0d law_clk cycles with law_valid high", test_valid_count);
        if (test_valid_count != 2 * FRAME_WORDS) begin
            $error("test clocking: %0d valid cycles, expected %0d", test_valid_count, 2 * FRAME_WORDS);
            errors++;
        end

        if (stream_frames != 3) begin
            $error("%0d complete frames on the law port, expected 3", stream_frames);
            errors++;
        end
        $display("%0d complete frames on the law port, %0d done pulses", stream_frames, done_count);
        if (errors == 0) begin
            $display("PASS law_readout_tb");
        end else begin
            $error("FAIL law_readout_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
