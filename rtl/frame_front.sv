// ---------------------------------------------------------------------------
// frame_front.sv   Echo capture, extraction and surface fit of a frame
// ---------------------------------------------------------------------------
module frame_front (
    input  logic        echo_clk,
    input  logic        echo_rst_n,
    input  logic [11:0] echo_data_in,
    input  logic        echo_valid_in,
    input  logic        echo_first_in,

    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start,
    input  logic        abort,
    input  logic        bank,
    output logic        busy,
    output logic        done,

    input  logic [15:0] range_scale,

    output logic        cap_men,
    output logic        cap_wen,
    output logic        cap_ren,
    output logic [10:0] cap_addr,
    output logic [63:0] cap_din,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] cap_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        prof_wen,
    output logic        prof_bank,
    output logic [7:0]  prof_addr,
    output logic [31:0] prof_din,

    output logic        geo_req,
    output logic [7:0]  geo_addr,
    input  logic        geo_gnt,
    input  logic [31:0] geo_rdata,
    input  logic        geo_rvalid
);

    logic        datapath_clk;
    logic        frame_active;
    logic        frame_bank;
    logic        datapath_enable;
    logic        datapath_start;

    logic        capture_open;
    logic        fifo_write;
    logic [48:0] fifo_write_word;
    logic        fifo_full;
    logic        fifo_read;
    logic [48:0] fifo_read_word;
    logic        fifo_empty;

    logic        capture_done;
    logic        writer_men;
    logic        writer_wen;
    logic [10:0] writer_addr;
    logic [63:0] writer_din;

    logic        extractor_men;
    logic        extractor_ren;
    logic [10:0] extractor_addr;
    logic        extractor_geo_req;
    logic [7:0]  extractor_geo_addr;
    logic        extractor_geo_gnt;

    logic        range_valid;
    logic [5:0]  range_element;
    logic [14:0] range_value;
    logic        range_ready;

    logic        fit_cap_req;
    logic        fit_cap_write;
    logic [10:0] fit_cap_addr;
    logic [31:0] fit_cap_din;
    logic        fit_cap_gnt;
    logic        fit_geo_req;
    logic [7:0]  fit_geo_addr;
    logic        fit_geo_gnt;
    logic        fit_done;

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------
    // The datapath clock runs from one cycle after the capture is complete to
    // the cycle after done or abort. Its start pulse is delayed one cycle so
    // that the clock gate is open on the edge that samples it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active    <= 1'b0;
            frame_bank      <= 1'b0;
            datapath_enable <= 1'b0;
            datapath_start  <= 1'b0;
        end else begin
            datapath_start <= capture_done && !abort;
            if (abort) begin
                frame_active    <= 1'b0;
                datapath_enable <= 1'b0;
            end else begin
                if (start && !frame_active) begin
                    frame_active <= 1'b1;
                    frame_bank   <= bank;
                end
                if (capture_done) begin
                    datapath_enable <= 1'b1;
                end
                if (fit_done) begin
                    frame_active    <= 1'b0;
                    datapath_enable <= 1'b0;
                end
            end
        end
    end

    assign busy = frame_active;
    assign done = fit_done;

    clock_gate u_datapath_clock_gate (
        .clk        (clk),
        .enable     (datapath_enable),
        .test_enable(scan_en),
        .gclk       (datapath_clk)
    );

    // ------------------------------------------------------------------------
    // Echo side
    // ------------------------------------------------------------------------
    echo_capture u_capture (
        .echo_clk     (echo_clk),
        .echo_rst_n   (echo_rst_n),
        .echo_data_in (echo_data_in),
        .echo_valid_in(echo_valid_in),
        .echo_first_in(echo_first_in),
        .capture_open (capture_open),
        .fifo_write   (fifo_write),
        .fifo_word    (fifo_write_word),
        .fifo_full    (fifo_full)
    );

    echo_fifo u_fifo (
        .scan_en     (scan_en),
        .write_clk   (echo_clk),
        .write_rst_n (echo_rst_n),
        .write_enable(fifo_write),
        .write_word  (fifo_write_word),
        .full        (fifo_full),
        .read_clk    (clk),
        .read_rst_n  (rst_n),
        .read_enable (fifo_read),
        .read_word   (fifo_read_word),
        .empty       (fifo_empty)
    );

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------
    capture_writer u_writer (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (start && !frame_active),
        .abort       (abort),
        .done        (capture_done),
        .capture_open(capture_open),
        .fifo_read   (fifo_read),
        .fifo_word   (fifo_read_word),
        .fifo_empty  (fifo_empty),
        .cap_men     (writer_men),
        .cap_wen     (writer_wen),
        .cap_addr    (writer_addr),
        .cap_din     (writer_din)
    );

    // ------------------------------------------------------------------------
    // Extraction and fit
    // ------------------------------------------------------------------------
    echo_extractor u_extractor (
        .clk          (datapath_clk),
        .rst_n        (rst_n),
        .start        (datapath_start),
        .abort        (abort),
        .range_scale  (range_scale),
        .cap_men      (extractor_men),
        .cap_ren      (extractor_ren),
        .cap_addr     (extractor_addr),
        .cap_rdata    (cap_rdata[47:0]),
        .geo_req      (extractor_geo_req),
        .geo_addr     (extractor_geo_addr),
        .geo_gnt      (extractor_geo_gnt),
        .geo_rdata    (geo_rdata[15:0]),
        .geo_rvalid   (geo_rvalid),
        .range_valid  (range_valid),
        .range_element(range_element),
        .range_value  (range_value),
        .range_ready  (range_ready)
    );

    surface_fit u_fit (
        .clk          (datapath_clk),
        .rst_n        (rst_n),
        .start        (datapath_start),
        .abort        (abort),
        .bank         (frame_bank),
        .done         (fit_done),
        .range_valid  (range_valid),
        .range_element(range_element),
        .range_value  (range_value),
        .range_ready  (range_ready),
        .cap_req      (fit_cap_req),
        .cap_write    (fit_cap_write),
        .cap_addr     (fit_cap_addr),
        .cap_din      (fit_cap_din),
        .cap_gnt      (fit_cap_gnt),
        .cap_rdata    (cap_rdata[31:0]),
        .geo_req      (fit_geo_req),
        .geo_addr     (fit_geo_addr),
        .geo_gnt      (fit_geo_gnt),
        .geo_rdata    (geo_rdata),
        .geo_rvalid   (geo_rvalid),
        .prof_wen     (prof_wen),
        .prof_bank    (prof_bank),
        .prof_addr    (prof_addr),
        .prof_din     (prof_din)
    );

    // ------------------------------------------------------------------------
    // Shared ports
    // ------------------------------------------------------------------------
    // Capture writes come before extraction. The fit takes the cycles that
    // the extractor leaves free, and its writes never touch the read data.
    assign fit_cap_gnt = fit_cap_req && !extractor_men;

    assign cap_men  = writer_men || extractor_men || fit_cap_gnt;
    assign cap_wen  = writer_wen || (fit_cap_gnt && fit_cap_write);
    assign cap_ren  = extractor_ren || (fit_cap_gnt && !fit_cap_write);
    assign cap_addr = writer_men ? writer_addr : (extractor_men ? extractor_addr : fit_cap_addr);
    assign cap_din  = writer_men ? writer_din : {32'h0000_0000, fit_cap_din};

    // The fit has priority on the geometry port. Each requester counts its
    // own grants, so read data is returned to both.
    assign geo_req           = fit_geo_req || extractor_geo_req;
    assign geo_addr          = fit_geo_req ? fit_geo_addr : extractor_geo_addr;
    assign fit_geo_gnt       = geo_gnt && fit_geo_req;
    assign extractor_geo_gnt = geo_gnt && extractor_geo_req && !fit_geo_req;

endmodule
