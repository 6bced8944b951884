// ---------------------------------------------------------------------------
// beigel_flp.sv   Chip top: pad ring around the core
// ---------------------------------------------------------------------------
module beigel_flp (
    input  logic        echo_clk,
    input  logic [11:0] echo_data,
    input  logic        echo_valid,
    input  logic        echo_first,
    output logic        law_clk,
    output logic [15:0] law_data,
    output logic        law_valid,
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        trigger,
    input  logic        spi_clk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        test_mode,
    input  logic        scan_en,
    output logic        irq,
    output logic        busy
);

    logic        core_echo_clk;
    logic [11:0] core_echo_data;
    logic        core_echo_valid;
    logic        core_echo_first;
    logic        core_law_clk;
    logic [15:0] core_law_data;
    logic        core_law_valid;
    logic        core_core_clk;
    logic        core_rst_n;
    logic        core_trigger;
    logic        core_spi_clk;
    logic        core_spi_cs_n;
    logic        core_spi_mosi;
    logic        core_spi_miso;
    logic        core_test_mode;
    logic        core_scan_en;
    logic        core_irq;
    logic        core_busy;

    // West edge
    pad_in u_pad_echo_clk   (.pad(echo_clk),   .p2c(core_echo_clk));
    pad_in u_pad_echo_valid (.pad(echo_valid), .p2c(core_echo_valid));
    pad_in u_pad_echo_first (.pad(echo_first), .p2c(core_echo_first));

    for (genvar i = 0; i < 12; i++) begin : g_pad_echo_data
        pad_in u_pad (.pad(echo_data[i]), .p2c(core_echo_data[i]));
    end

    // East edge
    pad_out u_pad_law_clk   (.c2p(core_law_clk),   .pad(law_clk));
    pad_out u_pad_law_valid (.c2p(core_law_valid), .pad(law_valid));

    for (genvar i = 0; i < 16; i++) begin : g_pad_law_data
        pad_out u_pad (.c2p(core_law_data[i]), .pad(law_data[i]));
    end

    // South edge
    pad_in  u_pad_core_clk  (.pad(core_clk),  .p2c(core_core_clk));
    pad_in  u_pad_rst_n     (.pad(rst_n),     .p2c(core_rst_n));
    pad_in  u_pad_trigger   (.pad(trigger),   .p2c(core_trigger));
    pad_in  u_pad_spi_clk   (.pad(spi_clk),   .p2c(core_spi_clk));
    pad_in  u_pad_spi_cs_n  (.pad(spi_cs_n),  .p2c(core_spi_cs_n));
    pad_in  u_pad_spi_mosi  (.pad(spi_mosi),  .p2c(core_spi_mosi));
    pad_out u_pad_spi_miso  (.c2p(core_spi_miso), .pad(spi_miso));
    pad_in  u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
    pad_in  u_pad_scan_en   (.pad(scan_en),   .p2c(core_scan_en));
    pad_out u_pad_irq       (.c2p(core_irq),  .pad(irq));
    pad_out u_pad_busy      (.c2p(core_busy), .pad(busy));

    // Supplies
    for (genvar i = 0; i < 5; i++) begin : g_pad_vdd
        pad_supply #(.KIND("vdd")) u_pad ();
    end

    for (genvar i = 0; i < 5; i++) begin : g_pad_vss
        pad_supply #(.KIND("vss")) u_pad ();
    end

    for (genvar i = 0; i < 7; i++) begin : g_pad_iovdd
        pad_supply #(.KIND("iovdd")) u_pad ();
    end

    for (genvar i = 0; i < 7; i++) begin : g_pad_iovss
        pad_supply #(.KIND("iovss")) u_pad ();
    end

    // Core
    flp_core u_core (
        .core_clk   (core_core_clk),
        .echo_clk   (core_echo_clk),
        .spi_clk    (core_spi_clk),
        .rst_n      (core_rst_n),
        .test_mode  (core_test_mode),
        .scan_en    (core_scan_en),
        .echo_data  (core_echo_data),
        .echo_valid (core_echo_valid),
        .echo_first (core_echo_first),
        .trigger    (core_trigger),
        .spi_cs_n   (core_spi_cs_n),
        .spi_mosi   (core_spi_mosi),
        .spi_miso   (core_spi_miso),
        .law_clk    (core_law_clk),
        .law_data   (core_law_data),
        .law_valid  (core_law_valid),
        .irq        (core_irq),
        .busy       (core_busy)
    );

endmodule
