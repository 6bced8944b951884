// ---------------------------------------------------------------------------
// control_tb.sv   SPI, register file and frame control unit testbench
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module control_tb;

    // -----------------------------------------------------------------------
    // Timing and unit model settings
    // -----------------------------------------------------------------------

    localparam int  CORE_HALF      = 4255;
    localparam int  SPI_HALF       = 25000;
    localparam int  CS_GAP         = 110000;
    localparam int  FRONT_CYCLES   = 300;
    localparam int  SEARCH_CYCLES  = 3000;
    localparam int  READOUT_CYCLES = 800;
    localparam int  BIST_CYCLES    = 2500;
    localparam logic [10:0] BIST_FAIL_PATTERN = 11'h4A5;

    localparam logic [8:0] ID             = 9'h000;
    localparam logic [8:0] CONTROL        = 9'h001;
    localparam logic [8:0] STATUS         = 9'h002;
    localparam logic [8:0] IRQ_ENABLE     = 9'h003;
    localparam logic [8:0] VELOCITY_RATIO = 9'h004;
    localparam logic [8:0] RANGE_SCALE    = 9'h005;
    localparam logic [8:0] DELAY_SCALE    = 9'h006;
    localparam logic [8:0] FRAME_COUNT    = 9'h007;
    localparam logic [8:0] BIST_RESULT    = 9'h008;
    localparam logic [8:0] CONFIG         = 9'h009;
    localparam logic [8:0] SCRATCH        = 9'h00A;

    // -----------------------------------------------------------------------
    // Clocks and resets
    // -----------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n;
    logic core_rst_n;
    logic test_mode = 1'b0;

    always #(CORE_HALF) clk = !clk;

    reset_sync u_core_rst_sync (
        .clk      (clk),
        .rst_n_in (rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------

    logic        spi_clk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic        spi_miso;
    logic        trigger = 1'b0;

    logic        req_valid;
    logic        req_write;
    logic [8:0]  req_addr;
    logic [31:0] req_wdata;
    logic        resp_valid;
    logic [31:0] resp_rdata;

    logic        run;
    logic        abort_pulse;
    logic        bist_start_pulse;
    logic [15:0] velocity_ratio;
    logic [15:0] range_scale;
    logic [23:0] delay_scale;
    logic        irq;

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

    logic        search_geo_req;
    logic [7:0]  search_geo_addr;
    logic        search_geo_gnt;
    logic        search_geo_rvalid;
    logic        fit_geo_req;
    logic [7:0]  fit_geo_addr;
    logic        fit_geo_gnt;
    logic        fit_geo_rvalid;
    logic        geo_men;
    logic        geo_wen;
    logic        geo_ren;
    logic [7:0]  geo_addr;
    logic [31:0] geo_din;
    logic [31:0] geo_rdata;

    spi_slave u_spi (
        .spi_clk   (spi_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .clk       (clk),
        .core_rst_n(core_rst_n),
        .req_valid (req_valid),
        .req_write (req_write),
        .req_addr  (req_addr),
        .req_wdata (req_wdata),
        .resp_valid(resp_valid),
        .resp_rdata(resp_rdata)
    );

    register_file #(.LANES(8)) u_regs (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .req_valid        (req_valid),
        .req_write        (req_write),
        .req_addr         (req_addr),
        .req_wdata        (req_wdata),
        .resp_valid       (resp_valid),
        .resp_rdata       (resp_rdata),
        .run              (run),
        .abort_pulse      (abort_pulse),
        .bist_start_pulse (bist_start_pulse),
        .velocity_ratio   (velocity_ratio),
        .range_scale      (range_scale),
        .delay_scale      (delay_scale),
        .busy             (busy),
        .frame_done       (frame_done),
        .trig_refused     (trig_refused),
        .bist_refused     (bist_refused),
        .bist_running     (bist_running),
        .bist_done        (bist_done),
        .bist_fail        (BIST_FAIL_PATTERN),
        .frame_count      (frame_count),
        .irq              (irq),
        .search_geo_req   (search_geo_req),
        .search_geo_addr  (search_geo_addr),
        .search_geo_gnt   (search_geo_gnt),
        .search_geo_rvalid(search_geo_rvalid),
        .fit_geo_req      (fit_geo_req),
        .fit_geo_addr     (fit_geo_addr),
        .fit_geo_gnt      (fit_geo_gnt),
        .fit_geo_rvalid   (fit_geo_rvalid),
        .geo_men          (geo_men),
        .geo_wen          (geo_wen),
        .geo_ren          (geo_ren),
        .geo_addr         (geo_addr),
        .geo_din          (geo_din),
        .geo_rdata        (geo_rdata)
    );

    frame_control u_frame (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .trigger       (trigger),
        .run           (run),
        .abort_request (abort_pulse),
        .bist_request  (bist_start_pulse),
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

    // -----------------------------------------------------------------------
    // Check bookkeeping
    // -----------------------------------------------------------------------

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string message);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %0t ps: %s", $time, message);
        end
    endtask

    // -----------------------------------------------------------------------
    // Geometry table model
    // -----------------------------------------------------------------------

    logic [31:0] geo_mem [256];
    logic [31:0] geo_macro_dout;
    logic        geo_read_issued;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            for (int i = 0; i < 256; i++) begin
                geo_mem[i] <= '0;
            end
        end else if (geo_men && geo_wen) begin
            geo_mem[geo_addr] <= geo_din;
        end
        if (geo_men && geo_ren && !geo_wen) begin
            geo_macro_dout <= geo_mem[geo_addr];
        end
        geo_read_issued <= geo_men && geo_ren && !geo_wen;
        if (geo_read_issued) begin
            geo_rdata <= geo_macro_dout;
        end
    end

    // -----------------------------------------------------------------------
    // Search and fit geometry requesters
    // -----------------------------------------------------------------------

    bit          geo_traffic = 1'b0;
    bit          geo_hold = 1'b0;
    logic [31:0] search_expect [2];
    logic [1:0]  search_pending;
    logic [31:0] fit_expect [2];
    logic [1:0]  fit_pending;
    int          search_reads = 0;
    int          fit_reads = 0;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            search_geo_req  <= 1'b0;
            search_geo_addr <= '0;
            fit_geo_req     <= 1'b0;
            fit_geo_addr    <= '0;
        end else begin
            if (!search_geo_req || search_geo_gnt) begin
                search_geo_req  <= geo_hold || (geo_traffic && ($urandom_range(3) == 0));
                search_geo_addr <= 8'($urandom);
            end
            if (!fit_geo_req || fit_geo_gnt) begin
                fit_geo_req  <= geo_traffic && ($urandom_range(3) == 0);
                fit_geo_addr <= 8'($urandom);
            end
        end
    end

    // Read data and priority checks
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            search_pending <= '0;
            fit_pending    <= '0;
        end else begin
            search_pending <= {search_pending[0], search_geo_gnt};
            fit_pending    <= {fit_pending[0], fit_geo_gnt};
            search_expect[0] <= geo_mem[search_geo_addr];
            search_expect[1] <= search_expect[0];
            fit_expect[0]    <= geo_mem[fit_geo_addr];
            fit_expect[1]    <= fit_expect[0];
            if (search_geo_rvalid != search_pending[1]) begin
                check(1'b0, "search rvalid not two cycles after grant");
            end
            if (fit_geo_rvalid != fit_pending[1]) begin
                check(1'b0, "fit rvalid not two cycles after grant");
            end
            if (search_geo_rvalid) begin
                search_reads <= search_reads + 1;
                if (geo_rdata != search_expect[1]) begin
                    check(1'b0, $sformatf("search geometry read %h expected %h", geo_rdata, search_expect[1]));
                end
            end
            if (fit_geo_rvalid) begin
                fit_reads <= fit_reads + 1;
                if (geo_rdata != fit_expect[1]) begin
                    check(1'b0, $sformatf("fit geometry read %h expected %h", geo_rdata, fit_expect[1]));
                end
            end
            if (search_geo_req && !search_geo_gnt) begin
                check(1'b0, "search request not granted");
            end
            if (fit_geo_gnt != (fit_geo_req && !search_geo_req)) begin
                check(1'b0, "fit grant against priority");
            end
            if (geo_men && (search_geo_req || fit_geo_req) && geo_wen) begin
                check(1'b0, "SPI write granted over search or fit");
            end
            if (geo_men && bist_running && !search_geo_req && !fit_geo_req) begin
                check(1'b0, "SPI geometry access during BIST");
            end
        end
    end

    // -----------------------------------------------------------------------
    // Pipeline unit models
    // -----------------------------------------------------------------------

    int front_timer = 0;
    int search_timer = 0;
    int readout_timer = 0;
    int bist_timer = 0;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            front_timer   <= 0;
            search_timer  <= 0;
            readout_timer <= 0;
            bist_timer    <= 0;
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
            if (pipeline_abort) begin
                readout_timer <= 0;
            end else if (readout_start) begin
                readout_timer <= READOUT_CYCLES;
            end else if (readout_timer > 0) begin
                readout_timer <= readout_timer - 1;
            end
            if (bist_start) begin
                bist_timer <= BIST_CYCLES;
            end else if (bist_timer > 0) begin
                bist_timer <= bist_timer - 1;
            end
        end
    end

    assign front_busy   = (front_timer > 0);
    assign front_done   = (front_timer == 1) && !pipeline_abort;
    assign search_busy  = (search_timer > 0);
    assign search_done  = (search_timer == 1) && !pipeline_abort;
    assign readout_busy = (readout_timer > 0);
    assign readout_done = (readout_timer == 1) && !pipeline_abort;
    assign bist_busy    = (bist_timer > 0);
    assign bist_done    = (bist_timer == 1);

    // -----------------------------------------------------------------------
    // Frame scoreboard
    // -----------------------------------------------------------------------

    // Bank contents are followed by frame number, so a fit into a bank that
    // still holds an unsearched frame (the R3 case) is caught here.
    int  accepted_frames = 0;
    int  refused_triggers = 0;
    int  bank_frame [2];
    bit  bank_in_use [2];
    bit  bank_filled [2];
    int  searched_next = 0;
    int  searches_done = 0;
    int  readouts_started = 0;
    int  readouts_done = 0;
    int  aborts_seen = 0;
    int  bist_starts = 0;
    bit  trigger_decision;
    bit  trigger_busy;
    bit  trigger_abort;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            trigger_decision <= 1'b0;
            bank_in_use[0]   <= 1'b0;
            bank_in_use[1]   <= 1'b0;
            bank_filled[0]   <= 1'b0;
            bank_filled[1]   <= 1'b0;
        end else begin
            // accept exactly when busy was low
            trigger_decision <= u_frame.trigger_rise;
            trigger_busy     <= busy;
            trigger_abort    <= abort_pulse;
            if (trigger_decision) begin
                if (front_start != (!trigger_busy && !trigger_abort)) begin
                    check(1'b0, "trigger decision does not follow busy");
                end
                if (trig_refused != !front_start) begin
                    check(1'b0, "TRIG_REFUSED event does not match refusal");
                end
                if (front_start) begin
                    accepted_frames <= accepted_frames + 1;
                end else begin
                    refused_triggers <= refused_triggers + 1;
                end
            end
            if (front_start) begin
                if (front_busy) begin
                    check(1'b0, "front started while busy");
                end
                if (bank_in_use[front_bank]) begin
                    check(1'b0, "fit into a profile bank that is not free");
                end
                bank_in_use[front_bank] <= 1'b1;
                bank_filled[front_bank] <= 1'b0;
                bank_frame[front_bank]  <= accepted_frames;
            end
            if (front_done) begin
                bank_filled[front_bank] <= 1'b1;
            end
            if (search_start) begin
                if (search_busy) begin
                    check(1'b0, "search started while busy");
                end
                if (!bank_filled[search_bank] || !bank_in_use[search_bank]) begin
                    check(1'b0, "search of a bank that is not ready");
                end
                if (bank_frame[search_bank] != searched_next) begin
                    check(1'b0, $sformatf("search of frame %0d, expected %0d", bank_frame[search_bank], searched_next));
                end
                if (readouts_started != searches_done) begin
                    check(1'b0, "search started before the previous readout started");
                end
                searched_next <= searched_next + 1;
            end
            if (search_done) begin
                bank_in_use[search_bank] <= 1'b0;
                searches_done <= searches_done + 1;
            end
            if (readout_start) begin
                if (readout_busy) begin
                    check(1'b0, "readout started while busy");
                end
                readouts_started <= readouts_started + 1;
            end
            if (readout_done) begin
                readouts_done <= readouts_done + 1;
            end
            if (bist_start) begin
                bist_starts <= bist_starts + 1;
                if (front_busy || search_busy || readout_busy) begin
                    check(1'b0, "BIST started while a unit is busy");
                end
            end
            if (pipeline_abort) begin
                aborts_seen      <= aborts_seen + 1;
                bank_in_use[0]   <= 1'b0;
                bank_in_use[1]   <= 1'b0;
                searched_next    <= accepted_frames;
                searches_done    <= readouts_started;
                readouts_started <= readouts_done;
            end
            if (bist_running && !busy) begin
                check(1'b0, "busy low during BIST");
            end
        end
    end

    // -----------------------------------------------------------------------
    // SPI host
    // -----------------------------------------------------------------------

    // reset_at >= 0 pulses rst_n after that many clocks, with spi_clk low.
    task automatic spi_transfer(input logic [127:0] data, input int count, input int reset_at,
                                output logic [63:0] received);
        received = '0;
        spi_cs_n = 1'b0;
        for (int i = 0; i < count; i++) begin
            if (i == reset_at) begin
                rst_n = 1'b0;
                #(70000);
                rst_n = 1'b1;
                #(15000);
            end
            spi_mosi = data[count - 1 - i];
            #(SPI_HALF);
            received = {received[62:0], spi_miso};
            spi_clk = 1'b1;
            #(SPI_HALF);
            spi_clk = 1'b0;
        end
        #(SPI_HALF);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(CS_GAP + $urandom_range(9000));
    endtask

    task automatic spi_write(input logic [8:0] addr, input logic [31:0] data);
        logic [63:0] received;
        spi_transfer(128'({1'b1, 6'b0, addr, data}), 48, -1, received);
        check(received == '0, $sformatf("MISO not 0 during write to %h", addr));
    endtask

    task automatic spi_read(input logic [8:0] addr, output logic [31:0] data);
        logic [63:0] received;
        spi_transfer(128'({1'b0, 6'b0, addr, 8'b0, 32'b0}), 56, -1, received);
        data = received[31:0];
        check(received[63:32] == '0, $sformatf("MISO not 0 before read data of %h", addr));
    endtask

    task automatic expect_read(input logic [8:0] addr, input logic [31:0] expected, input string name);
        logic [31:0] data;
        spi_read(addr, data);
        check(data == expected, $sformatf("%s reads %h, expected %h", name, data, expected));
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic pulse_trigger();
        #(1300 + $urandom_range(7000));
        trigger = 1'b1;
        #(60000);
        trigger = 1'b0;
        #(60000);
    endtask

    // -----------------------------------------------------------------------
    // Test sequence
    // -----------------------------------------------------------------------

    logic [31:0] data;
    logic [63:0] received;
    int          count_before;
    int          refused_before;
    int          frame_count_before;
    logic [31:0] geo_expect [256];

    initial begin
        // Access in the first spi_clk period after reset
        // spi_clk does not run in reset, so the spi_clk flops need the
        // falling edge of rst_n in simulation.
        rst_n = 1'b1;
        #(1000);
        rst_n = 1'b0;
        #(200000);
        rst_n = 1'b1;
        #(10000);
        check(!$isunknown({spi_miso, req_valid, resp_valid, run, abort_pulse, bist_start_pulse, irq, busy,
                           pipeline_abort, front_start, search_start, readout_start, bist_start, bist_running,
                           geo_men, geo_wen, geo_ren, frame_done, trig_refused, bist_refused}),
              "control output unknown after reset");
        spi_read(ID, data);
        check(data == 32'hBE16_0001, $sformatf("first read after reset gives %h", data));
        rst_n = 1'b0;
        #(100000);
        rst_n = 1'b1;
        #(10000);
        spi_write(SCRATCH, 32'h1357_9BDF);
        expect_read(SCRATCH, 32'h1357_9BDF, "SCRATCH after write in first period");

        // Reset values
        expect_read(ID, 32'hBE16_0001, "ID");
        expect_read(CONTROL, 32'h0, "CONTROL");
        expect_read(STATUS, 32'h1, "STATUS");
        expect_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
        expect_read(VELOCITY_RATIO, 32'h1000, "VELOCITY_RATIO");
        expect_read(RANGE_SCALE, 32'h3CA0, "RANGE_SCALE");
        expect_read(DELAY_SCALE, 32'h02_9072, "DELAY_SCALE");
        expect_read(FRAME_COUNT, 32'h0, "FRAME_COUNT");
        expect_read(BIST_RESULT, 32'h0, "BIST_RESULT");
        expect_read(CONFIG, 32'h0000_8008, "CONFIG");
        expect_read(9'h00B, 32'h0, "unused 0x0B");
        expect_read(9'h0FF, 32'h0, "unused 0xFF");

        // Read-write registers with all ones, then a pattern
        spi_write(CONTROL, 32'hFFFF_FFF9);
        spi_write(IRQ_ENABLE, 32'hFFFF_FFFF);
        spi_write(VELOCITY_RATIO, 32'hFFFF_FFFF);
        spi_write(RANGE_SCALE, 32'hFFFF_FFFF);
        spi_write(DELAY_SCALE, 32'hFFFF_FFFF);
        spi_write(SCRATCH, 32'hFFFF_FFFF);
        expect_read(CONTROL, 32'h1, "CONTROL ones");
        expect_read(IRQ_ENABLE, 32'h1E, "IRQ_ENABLE ones");
        expect_read(VELOCITY_RATIO, 32'hFFFF, "VELOCITY_RATIO ones");
        expect_read(RANGE_SCALE, 32'hFFFF, "RANGE_SCALE ones");
        expect_read(DELAY_SCALE, 32'hFF_FFFF, "DELAY_SCALE ones");
        expect_read(SCRATCH, 32'hFFFF_FFFF, "SCRATCH ones");
        check(run == 1'b1 && velocity_ratio == 16'hFFFF && range_scale == 16'hFFFF && delay_scale == 24'hFF_FFFF,
              "register outputs after writes");
        spi_write(CONTROL, 32'h0);
        spi_write(IRQ_ENABLE, 32'h0000_000A);
        spi_write(VELOCITY_RATIO, 32'h1234_5678);
        spi_write(RANGE_SCALE, 32'h0000_A5C3);
        spi_write(DELAY_SCALE, 32'h0087_6543);
        spi_write(SCRATCH, 32'hA5C3_0F96);
        expect_read(CONTROL, 32'h0, "CONTROL pattern");
        expect_read(IRQ_ENABLE, 32'h0A, "IRQ_ENABLE pattern");
        expect_read(VELOCITY_RATIO, 32'h5678, "VELOCITY_RATIO pattern");
        expect_read(RANGE_SCALE, 32'hA5C3, "RANGE_SCALE pattern");
        expect_read(DELAY_SCALE, 32'h87_6543, "DELAY_SCALE pattern");
        expect_read(SCRATCH, 32'hA5C3_0F96, "SCRATCH pattern");
        spi_write(IRQ_ENABLE, 32'h0);

        // Read-only registers ignore writes
        spi_write(ID, 32'h0);
        spi_write(FRAME_COUNT, 32'hFFFF);
        spi_write(BIST_RESULT, 32'h7FF);
        spi_write(CONFIG, 32'h0);
        spi_write(9'h00B, 32'hFFFF_FFFF);
        expect_read(ID, 32'hBE16_0001, "ID after write");
        expect_read(FRAME_COUNT, 32'h0, "FRAME_COUNT after write");
        expect_read(BIST_RESULT, 32'h0, "BIST_RESULT after write");
        expect_read(CONFIG, 32'h0000_8008, "CONFIG after write");
        expect_read(9'h00B, 32'h0, "unused 0x0B after write");

        // Extra clocks are ignored and MISO stays 0 after bit 0, with MOSI high
        spi_transfer(128'({1'b0, 6'b0, SCRATCH, 8'hFF, 32'hFFFF_FFFF, 3'b111}), 59, -1, received);
        check(received[34:3] == 32'hA5C3_0F96 && received[2:0] == 3'b0 && received[58:35] == '0,
              $sformatf("read with 59 clocks gives %h", received));
        spi_transfer(128'({1'b1, 6'b0, SCRATCH, 32'h0BAD_F00D, 8'hFF}), 56, -1, received);
        expect_read(SCRATCH, 32'h0BAD_F00D, "SCRATCH after write with 56 clocks");

        // A cut write does nothing
        spi_transfer(128'({1'b1, 6'b0, SCRATCH, 32'h1111_2222}) >> 1, 47, -1, received);
        expect_read(SCRATCH, 32'h0BAD_F00D, "SCRATCH after write of 47 clocks");
        spi_write(SCRATCH, 32'hA5C3_0F96);

        // rst_n in the middle of a write
        // The clocks after the pulse carry a complete write, which must not be
        // decoded as a command.
        spi_write(SCRATCH, 32'h5555_AAAA);
        spi_transfer(128'({8'hA5, 1'b1, 6'b0, SCRATCH, 32'hDEAD_BEEF, 1'b1, 6'b0, CONTROL, 32'h0000_0001}),
                     104, 8, received);
        check(run == 1'b0, "CONTROL.RUN set by bits after mid-transfer reset");
        expect_read(SCRATCH, 32'h0, "SCRATCH after mid-transfer reset");
        expect_read(CONTROL, 32'h0, "CONTROL after mid-transfer reset");
        spi_write(SCRATCH, 32'h2468_ACE0);
        expect_read(SCRATCH, 32'h2468_ACE0, "SCRATCH in the transfer after a mid-transfer reset");

        // rst_n late in a write, after the header
        spi_transfer(128'({1'b1, 6'b0, SCRATCH, 32'hCAFE_0001, 1'b1, 6'b0, CONTROL, 32'h0000_0001}),
                     96, 30, received);
        expect_read(CONTROL, 32'h0, "CONTROL after reset late in a write");
        expect_read(SCRATCH, 32'h0, "SCRATCH after reset late in a write");

        // rst_n in the middle of a read, then a read
        spi_write(SCRATCH, 32'h0F0F_3C3C);
        spi_transfer(128'({1'b0, 6'b0, SCRATCH, 8'b0, 32'b0}), 56, 20, received);
        check(received == '0, $sformatf("read cut by reset gives %h", received));
        expect_read(ID, 32'hBE16_0001, "ID after read cut by reset");

        // Transfer that starts while rst_n is low
        rst_n = 1'b0;
        spi_cs_n = 1'b0;
        #(30000);
        rst_n = 1'b1;
        #(5000);
        spi_transfer(128'({1'b1, 6'b0, SCRATCH, 32'hFFFF_FFFF}), 48, -1, received);
        expect_read(SCRATCH, 32'h0, "SCRATCH after transfer started in reset");
        spi_write(SCRATCH, 32'h7777_8888);
        expect_read(SCRATCH, 32'h7777_8888, "SCRATCH after transfer started in reset, next transfer");

        // Geometry table with search and fit traffic
        geo_traffic = 1'b1;
        for (int i = 0; i < 256; i++) begin
            geo_expect[i] = {8'(i), 8'(~i), 8'(i * 7), 8'(i ^ 8'h5A)};
            spi_write({1'b1, 8'(i)}, geo_expect[i]);
        end
        for (int i = 0; i < 256; i++) begin
            check(geo_mem[i] == geo_expect[i], $sformatf("geometry model word %0d is %h", i, geo_mem[i]));
        end
        for (int i = 0; i < 256; i++) begin
            expect_read({1'b1, 8'(i)}, geo_expect[i], $sformatf("geometry word %0d", i));
        end

        // Read answered too late for its transfer
        geo_hold = 1'b1;
        expect_read(9'h102, 32'h0, "geometry read while search holds the port");
        geo_hold = 1'b0;
        expect_read(9'h102, geo_expect[2], "geometry read after search releases the port");
        expect_read(SCRATCH, 32'h7777_8888, "SCRATCH after late geometry read");
        check(search_reads > 1000 && fit_reads > 1000,
              $sformatf("geometry traffic: %0d search and %0d fit reads", search_reads, fit_reads));

        // W1C and interrupt, with TRIG_REFUSED from a trigger while RUN is 0
        expect_read(STATUS, 32'h1, "STATUS before trigger");
        pulse_trigger();
        expect_read(STATUS, 32'h5, "STATUS TRIG_REFUSED");
        check(irq == 1'b0, "irq with enables off");
        spi_write(IRQ_ENABLE, 32'h4);
        wait_cycles(3);
        check(irq == 1'b1, "irq with TRIG_REFUSED enabled");
        spi_write(STATUS, 32'hFFFF_FFFB);
        expect_read(STATUS, 32'h5, "STATUS after W1C of other bits");
        spi_write(STATUS, 32'h4);
        expect_read(STATUS, 32'h1, "STATUS after W1C");
        wait_cycles(3);
        check(irq == 1'b0, "irq after W1C");

        // Frames spaced wider than the pipeline
        spi_write(IRQ_ENABLE, 32'h2);
        spi_write(CONTROL, 32'h1);
        wait_cycles(4);
        check(busy == 1'b0, "busy low with RUN and an idle pipeline");
        for (int i = 0; i < 3; i++) begin
            pulse_trigger();
            wait_cycles(FRONT_CYCLES + SEARCH_CYCLES + READOUT_CYCLES + 50);
        end
        check(accepted_frames == 3 && refused_triggers == 1, $sformatf("spaced triggers: %0d accepted, %0d refused",
              accepted_frames, refused_triggers));
        expect_read(FRAME_COUNT, 32'd3, "FRAME_COUNT after three frames");
        expect_read(STATUS, 32'h2, "STATUS FRAME_DONE");
        check(irq == 1'b1, "irq with FRAME_DONE");
        spi_write(STATUS, 32'h1E);
        spi_write(IRQ_ENABLE, 32'h0);

        // Triggers faster than the search
        count_before = accepted_frames;
        refused_before = refused_triggers;
        for (int i = 0; i < 100; i++) begin
            pulse_trigger();
            wait_cycles(150 + $urandom_range(250));
        end
        wait_cycles(2 * (FRONT_CYCLES + SEARCH_CYCLES + READOUT_CYCLES));
        check(accepted_frames - count_before >= 6 && refused_triggers - refused_before >= 50,
              $sformatf("fast triggers: %0d accepted, %0d refused", accepted_frames - count_before,
              refused_triggers - refused_before));
        check(readouts_done == accepted_frames && int'(frame_count) == accepted_frames,
              $sformatf("fast triggers: %0d frames read out, FRAME_COUNT %0d, %0d accepted",
              readouts_done, frame_count, accepted_frames));
        expect_read(STATUS, 32'h6, "STATUS after fast triggers");
        spi_write(STATUS, 32'h1E);

        // Abort in the middle of a frame
        pulse_trigger();
        wait_cycles(FRONT_CYCLES + 200);
        check(search_busy == 1'b1, "search running before abort");
        pulse_trigger();
        wait_cycles(FRONT_CYCLES + 50);
        frame_count_before = int'(frame_count);
        count_before = aborts_seen;
        spi_write(CONTROL, 32'h3);
        wait_cycles(5);
        check(aborts_seen == count_before + 1, "one abort pulse");
        check(!front_busy && !search_busy && !readout_busy, "units idle after abort");
        check(u_frame.bank_state[0] == 2'd0 && u_frame.bank_state[1] == 2'd0, "banks free after abort");
        expect_read(CONTROL, 32'h1, "CONTROL after abort");
        check(busy == 1'b0, "busy low after abort");
        pulse_trigger();
        wait_cycles(FRONT_CYCLES + SEARCH_CYCLES + READOUT_CYCLES + 50);
        check(int'(frame_count) == frame_count_before + 1, "frame after abort completes");
        check(readouts_started == readouts_done, "no readout left open after abort");

        // BIST refused while a frame is in the pipeline
        pulse_trigger();
        wait_cycles(20);
        spi_write(CONTROL, 32'h5);
        spi_read(STATUS, data);
        check((data & 32'hFFFF_FFFE) == 32'h12, $sformatf("STATUS BIST_REFUSED reads %h", data));
        check(bist_starts == 0, "no BIST start while a frame runs");
        wait_cycles(FRONT_CYCLES + SEARCH_CYCLES + READOUT_CYCLES + 50);
        spi_write(STATUS, 32'h1E);

        // BIST while idle
        spi_write(CONTROL, 32'h5);
        check(bist_starts == 1, "BIST started");
        expect_read(STATUS, 32'h101, "STATUS BIST_RUNNING");
        refused_before = refused_triggers;
        pulse_trigger();
        check(refused_triggers == refused_before + 1, "trigger refused during BIST");
        spi_write(9'h100, 32'hB157_0000);
        check(geo_mem[0] == geo_expect[0], "geometry write dropped during BIST");
        expect_read(9'h101, 32'h0, "geometry read during BIST");
        expect_read(SCRATCH, 32'h7777_8888, "SCRATCH during BIST");
        wait_cycles(BIST_CYCLES);
        check(geo_mem[0] == geo_expect[0], "geometry write during BIST left no trace");
        expect_read(9'h101, geo_expect[1], "geometry read after BIST");
        expect_read(STATUS, 32'h0C, "STATUS BIST_DONE");
        expect_read(BIST_RESULT, 32'h4A5, "BIST_RESULT");
        spi_write(CONTROL, 32'h5);
        expect_read(STATUS, 32'h10D, "STATUS second BIST running");
        spi_write(CONTROL, 32'h5);
        expect_read(STATUS, 32'h11D, "STATUS BIST_REFUSED during BIST");
        check(bist_starts == 2, "second BIST start only");
        wait_cycles(BIST_CYCLES);
        spi_write(STATUS, 32'h1E);
        expect_read(STATUS, 32'h0, "STATUS cleared");

        // End
        geo_traffic = 1'b0;
        wait_cycles(10);
        $display("control_tb: %0d frames accepted, %0d triggers refused, %0d search and %0d fit geometry reads",
                 accepted_frames, refused_triggers, search_reads, fit_reads);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "control_tb failed");
        end
        $finish;
    end

endmodule
