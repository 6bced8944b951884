// ---------------------------------------------------------------------------
// flp_core.sv   Core logic: units, memories and their port routing
// ---------------------------------------------------------------------------
module flp_core #(
    parameter int LANES = 8
) (
    input  logic        core_clk,
    input  logic        echo_clk,
    input  logic        spi_clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [11:0] echo_data,
    input  logic        echo_valid,
    input  logic        echo_first,
    input  logic        trigger,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        law_clk,
    output logic [15:0] law_data,
    output logic        law_valid,
    output logic        irq,
    output logic        busy
);

    // -----------------------------------------------------------------------
    // Clocks and resets
    // -----------------------------------------------------------------------

    logic clk;
    logic clk_echo;
    logic clk_spi;
    logic clk_law;
    logic rst_core_n;
    logic rst_echo_n;
    logic rst_law_n;
    logic div_phase;

    clock_reset u_clock_reset (
        .core_clk_pad (core_clk),
        .echo_clk_pad (echo_clk),
        .spi_clk_pad  (spi_clk),
        .rst_n_pad    (rst_n),
        .test_mode    (test_mode),
        .clk_core     (clk),
        .clk_echo     (clk_echo),
        .clk_spi      (clk_spi),
        .clk_law      (clk_law),
        .rst_core_n   (rst_core_n),
        .rst_echo_n   (rst_echo_n),
        .rst_law_n    (rst_law_n),
        .div_phase    (div_phase),
        .law_clk_out  (law_clk)
    );

    // -----------------------------------------------------------------------
    // Register port
    // -----------------------------------------------------------------------

    logic        req_valid;
    logic        req_write;
    logic [8:0]  req_addr;
    logic [31:0] req_wdata;
    logic        resp_valid;
    logic [31:0] resp_rdata;

    spi_slave u_spi (
        .spi_clk    (clk_spi),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .clk        (clk),
        .core_rst_n (rst_core_n),
        .req_valid  (req_valid),
        .req_write  (req_write),
        .req_addr   (req_addr),
        .req_wdata  (req_wdata),
        .resp_valid (resp_valid),
        .resp_rdata (resp_rdata)
    );

    logic        run;
    logic        abort_request;
    logic        bist_request;
    logic [15:0] velocity_ratio;
    logic [15:0] range_scale;
    logic [23:0] delay_scale;
    logic        frame_busy;
    logic        frame_done;
    logic        trig_refused;
    logic        bist_refused;
    logic        bist_running;
    logic        bist_done;
    logic [10:0] bist_fail;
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

    register_file #(.LANES(LANES)) u_regs (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .req_valid         (req_valid),
        .req_write         (req_write),
        .req_addr          (req_addr),
        .req_wdata         (req_wdata),
        .resp_valid        (resp_valid),
        .resp_rdata        (resp_rdata),
        .run               (run),
        .abort_pulse       (abort_request),
        .bist_start_pulse  (bist_request),
        .velocity_ratio    (velocity_ratio),
        .range_scale       (range_scale),
        .delay_scale       (delay_scale),
        .busy              (frame_busy),
        .frame_done        (frame_done),
        .trig_refused      (trig_refused),
        .bist_refused      (bist_refused),
        .bist_running      (bist_running),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail),
        .frame_count       (frame_count),
        .irq               (irq),
        .search_geo_req    (search_geo_req),
        .search_geo_addr   (search_geo_addr),
        .search_geo_gnt    (search_geo_gnt),
        .search_geo_rvalid (search_geo_rvalid),
        .fit_geo_req       (fit_geo_req),
        .fit_geo_addr      (fit_geo_addr),
        .fit_geo_gnt       (fit_geo_gnt),
        .fit_geo_rvalid    (fit_geo_rvalid),
        .geo_men           (geo_men),
        .geo_wen           (geo_wen),
        .geo_ren           (geo_ren),
        .geo_addr          (geo_addr),
        .geo_din           (geo_din),
        .geo_rdata         (geo_rdata)
    );

    assign busy = frame_busy;

    // -----------------------------------------------------------------------
    // Frame sequencing
    // -----------------------------------------------------------------------

    logic pipeline_abort;
    logic front_start;
    logic front_bank;
    logic front_busy;
    logic front_done;
    logic search_start;
    logic search_bank;
    logic search_busy;
    logic search_done;
    logic readout_start;
    logic readout_busy;
    logic readout_done;
    logic bist_start;
    logic bist_busy;

    frame_control u_frame (
        .clk            (clk),
        .rst_n          (rst_core_n),
        .trigger        (trigger),
        .run            (run),
        .abort_request  (abort_request),
        .bist_request   (bist_request),
        .busy           (frame_busy),
        .pipeline_abort (pipeline_abort),
        .front_start    (front_start),
        .front_bank     (front_bank),
        .front_busy     (front_busy),
        .front_done     (front_done),
        .search_start   (search_start),
        .search_bank    (search_bank),
        .search_busy    (search_busy),
        .search_done    (search_done),
        .readout_start  (readout_start),
        .readout_busy   (readout_busy),
        .readout_done   (readout_done),
        .bist_start     (bist_start),
        .bist_busy      (bist_busy),
        .bist_done      (bist_done),
        .bist_running   (bist_running),
        .frame_done     (frame_done),
        .trig_refused   (trig_refused),
        .bist_refused   (bist_refused),
        .frame_count    (frame_count)
    );

    // -----------------------------------------------------------------------
    // Front end: capture, extraction, fit
    // -----------------------------------------------------------------------

    logic        cap_men;
    logic        cap_wen;
    logic        cap_ren;
    logic [10:0] cap_addr;
    logic [63:0] cap_din;
    logic [63:0] cap_rdata;
    logic        fit_wen;
    logic        fit_bank;
    logic [7:0]  fit_addr;
    logic [31:0] fit_din;

    frame_front u_front (
        .echo_clk      (clk_echo),
        .echo_rst_n    (rst_echo_n),
        .echo_data_in  (echo_data),
        .echo_valid_in (echo_valid),
        .echo_first_in (echo_first),
        .clk           (clk),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .start         (front_start),
        .abort         (pipeline_abort),
        .bank          (front_bank),
        .busy          (front_busy),
        .done          (front_done),
        .range_scale   (range_scale),
        .cap_men       (cap_men),
        .cap_wen       (cap_wen),
        .cap_ren       (cap_ren),
        .cap_addr      (cap_addr),
        .cap_din       (cap_din),
        .cap_rdata     (cap_rdata),
        .prof_wen      (fit_wen),
        .prof_bank     (fit_bank),
        .prof_addr     (fit_addr),
        .prof_din      (fit_din),
        .geo_req       (fit_geo_req),
        .geo_addr      (fit_geo_addr),
        .geo_gnt       (fit_geo_gnt),
        .geo_rdata     (geo_rdata),
        .geo_rvalid    (fit_geo_rvalid)
    );

    // -----------------------------------------------------------------------
    // Search and law conversion
    // -----------------------------------------------------------------------

    logic        search_ren;
    logic        search_prof_bank;
    logic [7:0]  search_addr;
    logic [31:0] search_rdata;
    logic        convert_wen;
    logic [10:0] convert_addr;
    logic [63:0] convert_din;
    logic        convert_stall;

    fermat_search #(.LANES(LANES)) u_search (
        .clk            (clk),
        .rst_n          (rst_core_n),
        .scan_en        (scan_en),
        .start          (search_start),
        .abort          (pipeline_abort),
        .bank           (search_bank),
        .busy           (search_busy),
        .done           (search_done),
        .velocity_ratio (velocity_ratio),
        .delay_scale    (delay_scale),
        .prof_ren       (search_ren),
        .prof_bank      (search_prof_bank),
        .prof_addr      (search_addr),
        .prof_rdata     (search_rdata),
        .geo_req        (search_geo_req),
        .geo_addr       (search_geo_addr),
        .geo_gnt        (search_geo_gnt),
        .geo_rdata      (geo_rdata),
        .geo_rvalid     (search_geo_rvalid),
        .law_wen        (convert_wen),
        .law_addr       (convert_addr),
        .law_din        (convert_din),
        .law_stall      (convert_stall)
    );

    // -----------------------------------------------------------------------
    // Law readout
    // -----------------------------------------------------------------------

    logic        readout_ren;
    logic [10:0] readout_addr;
    logic [63:0] law_bank_rdata;
    logic [15:0] law_word;

    law_readout u_readout (
        .clk           (clk),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .start         (readout_start),
        .abort         (pipeline_abort),
        .busy          (readout_busy),
        .done          (readout_done),
        .law_ren       (readout_ren),
        .law_addr      (readout_addr),
        .law_rdata     (law_bank_rdata),
        .law_clk_div   (clk_law),
        .law_rst_n     (rst_law_n),
        .div_phase     (div_phase),
        .law_data_out  (law_word),
        .law_valid_out (law_valid)
    );

    // Scan outputs share law_data[3:0]; the chain ends are connected by the
    // scan stitching step, so the RTL ties them off.
    logic [3:0] scan_out;

    assign scan_out = 4'b0000;

    for (genvar i = 0; i < 4; i++) begin : g_scan_out
        test_mux u_mux (
            .functional (law_word[i]),
            .test       (scan_out[i]),
            .test_mode  (test_mode),
            .out        (law_data[i])
        );
    end

    assign law_data[15:4] = law_word[15:4];

    // -----------------------------------------------------------------------
    // Memory BIST
    // -----------------------------------------------------------------------

    logic [10:0]  bist_en;
    logic [10:0]  bist_men;
    logic         bist_wen;
    logic         bist_ren;
    logic [8:0]   bist_addr;
    logic [63:0]  bist_din;
    logic [255:0] capture_macro_rdata;
    logic [255:0] law_macro_rdata;
    logic [31:0]  profile0_rdata;
    logic [31:0]  profile1_rdata;

    mbist u_mbist (
        .clk            (clk),
        .rst_n          (rst_core_n),
        .scan_en        (scan_en),
        .start          (bist_start),
        .busy           (bist_busy),
        .done           (bist_done),
        .fail           (bist_fail),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_din       (bist_din),
        .capture_rdata  (capture_macro_rdata),
        .profile0_rdata (profile0_rdata),
        .profile1_rdata (profile1_rdata),
        .geometry_rdata (geo_rdata),
        .law_rdata      (law_macro_rdata)
    );

    // -----------------------------------------------------------------------
    // Capture bank
    // -----------------------------------------------------------------------

    sram_bank u_capture_bank (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .scan_en     (scan_en),
        .men         (cap_men),
        .wen         (cap_wen),
        .ren         (cap_ren),
        .addr        (cap_addr),
        .din         (cap_din),
        .rdata       (cap_rdata),
        .bist_en     (bist_en[3:0]),
        .bist_men    (bist_men[3:0]),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_din    (bist_din),
        .macro_rdata (capture_macro_rdata)
    );

    // -----------------------------------------------------------------------
    // Profile banks
    // -----------------------------------------------------------------------

    // The fit writes one bank while the search reads the other; frame_control
    // never gives both the same bank, so the write simply wins.
    logic [1:0]  profile_write;
    logic [1:0]  profile_read;
    logic [31:0] profile_rdata [2];

    for (genvar b = 0; b < 2; b++) begin : g_profile_port
        assign profile_write[b] = fit_wen && (fit_bank == b[0]);
        assign profile_read[b]  = search_ren && (search_prof_bank == b[0]) && !profile_write[b];
    end

    sram_macro #(.WORDS(256)) u_profile0 (
        .clk       (clk),
        .rst_n     (rst_core_n),
        .scan_en   (scan_en),
        .men       (profile_write[0] || profile_read[0]),
        .wen       (profile_write[0]),
        .ren       (profile_read[0]),
        .addr      (profile_write[0] ? fit_addr : search_addr),
        .din       (fit_din),
        .rdata     (profile_rdata[0]),
        .bist_en   (bist_en[4]),
        .bist_men  (bist_men[4]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  (bist_din[31:0])
    );

    sram_macro #(.WORDS(256)) u_profile1 (
        .clk       (clk),
        .rst_n     (rst_core_n),
        .scan_en   (scan_en),
        .men       (profile_write[1] || profile_read[1]),
        .wen       (profile_write[1]),
        .ren       (profile_read[1]),
        .addr      (profile_write[1] ? fit_addr : search_addr),
        .din       (fit_din),
        .rdata     (profile_rdata[1]),
        .bist_en   (bist_en[5]),
        .bist_men  (bist_men[5]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  (bist_din[31:0])
    );

    assign profile0_rdata = profile_rdata[0];
    assign profile1_rdata = profile_rdata[1];
    assign search_rdata   = search_prof_bank ? profile_rdata[1] : profile_rdata[0];

    // -----------------------------------------------------------------------
    // Geometry table
    // -----------------------------------------------------------------------

    sram_macro #(.WORDS(256)) u_geometry (
        .clk       (clk),
        .rst_n     (rst_core_n),
        .scan_en   (scan_en),
        .men       (geo_men),
        .wen       (geo_wen),
        .ren       (geo_ren),
        .addr      (geo_addr),
        .din       (geo_din),
        .rdata     (geo_rdata),
        .bist_en   (bist_en[6]),
        .bist_men  (bist_men[6]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  (bist_din[31:0])
    );

    // -----------------------------------------------------------------------
    // Law bank
    // -----------------------------------------------------------------------

    // The readout owns the port whenever it reads; law_convert holds its write.
    logic        law_write;

    assign convert_stall = readout_ren;
    assign law_write     = convert_wen && !readout_ren;

    sram_bank u_law_bank (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .scan_en     (scan_en),
        .men         (readout_ren || law_write),
        .wen         (law_write),
        .ren         (readout_ren),
        .addr        (readout_ren ? readout_addr : convert_addr),
        .din         (convert_din),
        .rdata       (law_bank_rdata),
        .bist_en     (bist_en[10:7]),
        .bist_men    (bist_men[10:7]),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_din    (bist_din),
        .macro_rdata (law_macro_rdata)
    );

endmodule
