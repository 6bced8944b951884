// ---------------------------------------------------------------------------
// fermat_search_tb.sv   Unit testbench of the Fermat search against reference words
// ---------------------------------------------------------------------------
`timescale 1ns / 10ps

module fermat_search_tb;

    parameter int LANES      = 8;
    parameter int FIRST_LAWS = 3;
    parameter int SEED       = 1;

    localparam int PASSES = (64 + LANES - 1) / LANES;
    localparam int PAIRS  = (LANES + 1) / 2;

    // -----------------------------------------------------------------------
    // Clock, reset, stimulus source
    // -----------------------------------------------------------------------
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.255 clk = ~clk;

    logic [31:0] random_state = 32'h1234_5678 ^ SEED;

    always @(posedge clk) begin
        logic [31:0] next;
        next = random_state;
        next = next ^ (next << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        random_state <= next;
    end

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------
    logic        start = 1'b0;
    logic        abort = 1'b0;
    logic        bank = 1'b0;
    logic        busy;
    logic        done;
    logic [15:0] velocity_ratio;
    logic [23:0] delay_scale;
    logic        prof_ren;
    logic        prof_bank;
    logic [7:0]  prof_addr;
    logic [31:0] prof_rdata;
    logic        geo_req;
    logic [7:0]  geo_addr;
    logic        geo_gnt;
    logic [31:0] geo_rdata;
    logic        geo_rvalid;
    logic        law_wen;
    logic [10:0] law_addr;
    logic [63:0] law_din;
    logic        law_stall;

    fermat_search #(
        .LANES(LANES)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .start         (start),
        .abort         (abort),
        .bank          (bank),
        .busy          (busy),
        .done          (done),
        .velocity_ratio(velocity_ratio),
        .delay_scale   (delay_scale),
        .prof_ren      (prof_ren),
        .prof_bank     (prof_bank),
        .prof_addr     (prof_addr),
        .prof_rdata    (prof_rdata),
        .geo_req       (geo_req),
        .geo_addr      (geo_addr),
        .geo_gnt       (geo_gnt),
        .geo_rdata     (geo_rdata),
        .geo_rvalid    (geo_rvalid),
        .law_wen       (law_wen),
        .law_addr      (law_addr),
        .law_din       (law_din),
        .law_stall     (law_stall)
    );

    // -----------------------------------------------------------------------
    // Data files
    // -----------------------------------------------------------------------
    logic [31:0] settings  [0:1];
    logic [31:0] geometry  [0:255];
    logic [31:0] profile0  [0:255];
    logic [31:0] profile1  [0:255];
    logic [79:0] expected0 [0:2047];
    logic [79:0] expected1 [0:2047];
    string       folder;

    initial begin
        if (!$value$plusargs("data=%s", folder)) begin
            folder = ".";
        end
        $readmemh({folder, "/settings.hex"}, settings);
        $readmemh({folder, "/geometry.hex"}, geometry);
        $readmemh({folder, "/profile0.hex"}, profile0);
        $readmemh({folder, "/profile1.hex"}, profile1);
        $readmemh({folder, "/expected0.hex"}, expected0);
        $readmemh({folder, "/expected1.hex"}, expected1);
    end

    assign velocity_ratio = settings[0][15:0];
    assign delay_scale    = settings[1][23:0];

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t: %s", $time, message);
        end
    endtask

    // -----------------------------------------------------------------------
    // Profile bank model
    // -----------------------------------------------------------------------
    // Access at edge 0, macro output during the next cycle, read register at
    // edge 1, as in the SRAM wrapper.
    logic        profile_issued = 1'b0;
    logic [31:0] profile_dout = '0;

    always @(posedge clk) begin
        profile_issued <= prof_ren;
        if (prof_ren) begin
            profile_dout <= prof_bank ? profile1[prof_addr] : profile0[prof_addr];
        end
        if (profile_issued) begin
            prof_rdata <= profile_dout;
        end
    end

    // -----------------------------------------------------------------------
    // Geometry port model
    // -----------------------------------------------------------------------
    // Grants are refused now and then, as if a higher priority requester
    // held the port. Data is random outside rvalid.
    logic       geo_deny;
    logic       geo_granted = 1'b0;
    logic [7:0] geo_granted_addr = '0;

    assign geo_deny = random_state[3:0] < 4'd3;
    assign geo_gnt  = geo_req && !geo_deny;

    always @(posedge clk) begin
        geo_granted      <= geo_req && geo_gnt;
        geo_granted_addr <= geo_addr;
        geo_rvalid       <= geo_granted;
        geo_rdata        <= geo_granted ? geometry[geo_granted_addr] : random_state;
        if (rst_n && geo_req && geo_addr >= 8'd192) begin
            fail($sformatf("geometry read of word %0d", geo_addr));
        end
    end

    // -----------------------------------------------------------------------
    // Law bank port model
    // -----------------------------------------------------------------------
    logic        stall_burst = 1'b0;
    logic        held_wen = 1'b0;
    logic [10:0] held_addr = '0;
    logic [63:0] held_din = '0;

    assign law_stall = stall_burst || random_state[7:4] == 4'd0;

    always @(posedge clk) begin
        stall_burst <= random_state[15:8] == 8'd0 ? 1'b1 : (random_state[17:16] == 2'd0 ? 1'b0 : stall_burst);
        held_wen    <= law_wen && law_stall && !abort;
        held_addr   <= law_addr;
        held_din    <= law_din;
    end

    always @(negedge clk) begin
        if (rst_n && $isunknown({busy, done, prof_ren, prof_addr, geo_req, law_wen})) begin
            fail("control output unknown");
        end
        if (rst_n && held_wen && !abort) begin
            if (!law_wen || law_addr != held_addr || law_din != held_din) begin
                fail("law bank write changed while stalled");
            end
        end
    end

    // -----------------------------------------------------------------------
    // Law bank write check
    // -----------------------------------------------------------------------
    logic checking = 1'b0;
    int   write_count = 0;
    int   writes_expected = 0;
    logic run_bank = 1'b0;

    always @(posedge clk) begin
        if (rst_n && law_wen && !law_stall) begin
            if (!checking || write_count >= writes_expected) begin
                fail($sformatf("unexpected law bank write at address %03x", law_addr));
            end else begin
                logic [79:0] want;
                want = run_bank ? expected1[write_count] : expected0[write_count];
                if (law_addr != want[74:64] || law_din != want[63:0]) begin
                    fail($sformatf("write %0d: address %03x data %016x, expected %03x %016x",
                                   write_count, law_addr, law_din, want[74:64], want[63:0]));
                end
            end
            write_count <= write_count + 1;
        end
    end

    // -----------------------------------------------------------------------
    // Profile to lane latency
    // -----------------------------------------------------------------------
    // A point read at edge 0 must be in every lane input register after
    // edge 3.
    logic [8:0] read_pipe [0:3];
    logic       read_bank_pipe [0:3];

    initial begin
        for (int k = 0; k < 4; k++) begin
            read_pipe[k]      = '0;
            read_bank_pipe[k] = 1'b0;
        end
    end

    // Abort drops the points in flight
    always @(posedge clk) begin
        read_pipe[0]      <= {prof_ren && !abort, prof_addr};
        read_bank_pipe[0] <= prof_bank;
        for (int k = 1; k < 4; k++) begin
            read_pipe[k]      <= {read_pipe[k-1][8] && !abort, read_pipe[k-1][7:0]};
            read_bank_pipe[k] <= read_bank_pipe[k-1];
        end
    end

    int latency_checks = 0;

    for (genvar j = 0; j < LANES; j++) begin : g_latency
        always @(negedge clk) begin
            if (rst_n && !abort) begin
                logic [31:0] want;
                want = read_bank_pipe[3] ? profile1[read_pipe[3][7:0]] : profile0[read_pipe[3][7:0]];
                if (dut.g_lane[j].u_lane.input_valid != read_pipe[3][8]) begin
                    fail($sformatf("lane %0d input valid %b, read three edges before %b",
                                   j, dut.g_lane[j].u_lane.input_valid, read_pipe[3][8]));
                end else if (read_pipe[3][8] && dut.g_lane[j].u_lane.input_point != want) begin
                    fail($sformatf("lane %0d input point %08x, expected %08x",
                                   j, dut.g_lane[j].u_lane.input_point, want));
                end
                if (j == 0 && read_pipe[3][8]) begin
                    latency_checks++;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Lane results and conversion margin
    // -----------------------------------------------------------------------
    // Every law must hand over exactly 64 minima, and its conversion must be
    // over before the next law's first results reach the buffer.
    int   results_in_law = 0;
    int   convert_start = 0;
    int   convert_worst = 0;
    int   cycle = 0;
    logic convert_busy;

    assign convert_busy = dut.u_convert.converting || dut.u_convert.difference_valid
                          || dut.u_convert.product_valid || dut.u_convert.delay_valid || law_wen;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && !abort && checking) begin
            int count;
            count = results_in_law;
            for (int j = 0; j < LANES; j++) begin
                count += dut.result_valid[j];
            end
            if (|dut.result_valid && convert_busy) begin
                fail("lane results arrived while a law was being converted");
            end
            if (dut.u_convert.law_complete) begin
                if (count != 64) begin
                    fail($sformatf("law handed over %0d minima", count));
                end
                count = 0;
                convert_start <= cycle;
            end
            results_in_law <= count;
            if (law_wen && !law_stall && law_addr[3:0] == 4'd15) begin
                if (cycle - convert_start > convert_worst) begin
                    convert_worst <= cycle - convert_start;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    // abort_word < 0 aborts at a random point of the law after the checked
    // ones, else the abort comes with the pending write of that word.
    task automatic run_laws(input logic which_bank, input int laws, input bit to_done, input int abort_word);
        int wait_cycles;
        int start_cycle;
        @(negedge clk);
        if (busy) begin
            fail("busy before start");
        end
        bank            = which_bank;
        run_bank        = which_bank;
        write_count     = 0;
        writes_expected = laws * 16;
        results_in_law  = 0;
        checking        = 1'b1;
        start           = 1'b1;
        start_cycle     = cycle;
        @(negedge clk);
        start = 1'b0;
        bank  = 1'b0;
        if (!busy) begin
            fail("busy low after start");
        end

        if (to_done) begin
            while (!done) begin
                @(negedge clk);
                if (!busy && !done) begin
                    fail("busy fell before done");
                    break;
                end
            end
            if (write_count != writes_expected) begin
                fail($sformatf("done after %0d writes", write_count));
            end
            $display("start to done: %0d cycles", cycle - start_cycle);
            if (busy) begin
                fail("busy high with done");
            end
            @(negedge clk);
            if (done) begin
                fail("done longer than one cycle");
            end
        end else begin
            if (abort_word < 0) begin
                while (write_count < writes_expected) begin
                    @(negedge clk);
                end
                wait_cycles = int'(random_state[10:0]) % (PASSES * 256);
                repeat (wait_cycles) @(negedge clk);
            end else begin
                while (write_count < abort_word || !law_wen) begin
                    @(negedge clk);
                end
            end
            abort = 1'b1;
            @(negedge clk);
            abort = 1'b0;
            if (busy || law_wen || prof_ren || geo_req) begin
                fail("unit not idle after abort");
            end
            writes_expected = write_count;
            repeat (PASSES * 256 + 400) begin
                @(negedge clk);
                if (busy || done || prof_ren || geo_req || law_wen) begin
                    fail("activity after abort");
                    break;
                end
            end
        end
        checking = 1'b0;
        $display("run on bank %0d: %0d law words checked", which_bank, write_count);
    endtask

    initial begin
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);

        if ($isunknown({busy, done, prof_ren, geo_req, law_wen})) begin
            fail("control output unknown after reset");
        end

        run_laws(1'b1, FIRST_LAWS, FIRST_LAWS == 128, -1);
        repeat (20) @(negedge clk);
        run_laws(1'b0, 2, 1'b0, -1);
        repeat (20) @(negedge clk);
        run_laws(1'b1, 2, 1'b0, 21);

        $display("LANES %0d: %0d latency checks, worst conversion %0d cycles from last minima to last write (limit %0d)",
                 LANES, latency_checks, convert_worst, 256);
        if (latency_checks == 0) begin
            fail("no latency check ran");
        end
        if (errors == 0) begin
            $display("PASS fermat_search_tb LANES=%0d", LANES);
        end else begin
            $display("FAIL fermat_search_tb LANES=%0d: %0d errors", LANES, errors);
            $fatal(1, "fermat_search_tb failed");
        end
        $finish;
    end

endmodule
