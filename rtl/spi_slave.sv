// ---------------------------------------------------------------------------
// spi_slave.sv   SPI mode 0 slave and register request crossing
// ---------------------------------------------------------------------------
module spi_slave (
    // spi_clk domain
    input  logic        spi_clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

    // core_clk domain
    input  logic        clk,
    input  logic        core_rst_n,
    output logic        req_valid,
    output logic        req_write,
    output logic [8:0]  req_addr,
    output logic [31:0] req_wdata,
    input  logic        resp_valid,
    input  logic [31:0] resp_rdata
);

    // -----------------------------------------------------------------------
    // Serial logic reset
    // -----------------------------------------------------------------------

    // spi_clk stops between transfers, so the serial logic is released by
    // the falling edge of spi_cs_n and not through a synchronizer. The latch
    // is cleared by rst_n and opens again only while spi_cs_n is high, so the
    // rest of a transfer that saw rst_n is ignored.
    logic spi_armed;
    logic serial_enable;
    logic serial_rst_n;

    // The kit latch is used by name, so simulation and the netlist agree on
    // a flop that samples it on the same edge.
    sg13g2_dlhrq_1 u_armed (
        .D       (1'b1),
        .GATE    (spi_cs_n),
        .RESET_B (rst_n),
        .Q       (spi_armed)
    );

    assign serial_enable = spi_armed && !spi_cs_n;

    // Scan takes the reset straight from rst_n.
    test_mux u_reset_bypass (
        .functional (serial_enable),
        .test       (rst_n),
        .test_mode  (test_mode),
        .out        (serial_rst_n)
    );

    // -----------------------------------------------------------------------
    // Serial logic
    // -----------------------------------------------------------------------

    logic [5:0]  bit_count;
    logic [31:0] shift;
    logic        sending;
    logic        header_edge;
    logic        data_edge;
    logic        write_edge;
    logic        answered;
    logic        ack_sync;
    logic        req_toggle;

    // Edge numbers 16, 24 and 48, counted from 1
    assign header_edge = (bit_count == 6'd15);
    assign data_edge   = (bit_count == 6'd23);
    assign write_edge  = (bit_count == 6'd47);
    assign answered    = (ack_sync == req_toggle);

    // Bit counter, saturating
    always_ff @(posedge spi_clk or negedge serial_rst_n) begin
        if (!serial_rst_n) begin
            bit_count <= '0;
        end else if (bit_count != 6'd63) begin
            bit_count <= bit_count + 6'd1;
        end
    end

    // Shared receive and transmit shift register
    always_ff @(posedge spi_clk or negedge serial_rst_n) begin
        if (!serial_rst_n) begin
            shift <= '0;
        end else if (data_edge && !req_write && answered) begin
            shift <= {resp_rdata[30:0], spi_mosi};
        end else begin
            shift <= {shift[30:0], spi_mosi};
        end
    end

    // MISO output register
    // Read data is taken only when the acknowledge toggle shows the read was
    // answered. Otherwise MISO stays 0 for the whole data phase.
    always_ff @(posedge spi_clk or negedge serial_rst_n) begin
        if (!serial_rst_n) begin
            sending  <= 1'b0;
            spi_miso <= 1'b0;
        end else if (data_edge) begin
            sending  <= !req_write && answered;
            spi_miso <= !req_write && answered && resp_rdata[31];
        end else begin
            spi_miso <= sending && (bit_count < 6'd55) && shift[31];
        end
    end

    // -----------------------------------------------------------------------
    // Held request registers
    // -----------------------------------------------------------------------

    // These keep their value between transfers while the serial logic is in
    // reset, so they are reset by rst_n alone.
    always_ff @(posedge spi_clk or negedge rst_n) begin
        if (!rst_n) begin
            req_write <= 1'b0;
            req_addr  <= '0;
        end else if (header_edge) begin
            req_write <= shift[14];
            req_addr  <= {shift[7:0], spi_mosi};
        end
    end

    always_ff @(posedge spi_clk or negedge rst_n) begin
        if (!rst_n) begin
            req_wdata <= '0;
        end else if (write_edge && req_write) begin
            req_wdata <= {shift[30:0], spi_mosi};
        end
    end

    // Request toggle
    // A read is requested after edge 16, a write after edge 48.
    always_ff @(posedge spi_clk or negedge rst_n) begin
        if (!rst_n) begin
            req_toggle <= 1'b0;
        end else if (header_edge && !shift[14]) begin
            req_toggle <= !req_toggle;
        end else if (write_edge && req_write) begin
            req_toggle <= !req_toggle;
        end
    end

    // -----------------------------------------------------------------------
    // Core side of the crossing
    // -----------------------------------------------------------------------

    logic ack_toggle;
    logic req_sync;
    logic req_seen;
    logic outstanding;

    sync_2ff u_req_sync (
        .clk  (clk),
        .rst_n(core_rst_n),
        .d    (req_toggle),
        .q    (req_sync)
    );

    // One request at a time
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            req_seen    <= 1'b0;
            req_valid   <= 1'b0;
            outstanding <= 1'b0;
        end else begin
            req_valid <= 1'b0;
            if (resp_valid) begin
                outstanding <= 1'b0;
            end else if (!outstanding && (req_sync != req_seen)) begin
                req_seen    <= req_sync;
                req_valid   <= 1'b1;
                outstanding <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ack_toggle <= 1'b0;
        end else if (resp_valid) begin
            ack_toggle <= !ack_toggle;
        end
    end

    // Acknowledge back into spi_clk
    sync_2ff u_ack_sync (
        .clk  (spi_clk),
        .rst_n(rst_n),
        .d    (ack_toggle),
        .q    (ack_sync)
    );

endmodule
