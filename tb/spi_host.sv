// ---------------------------------------------------------------------------
// spi_host.sv   SPI mode 0 host for register and table access
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module spi_host
    import beigel_flp_tb_pkg::*;
(
    output logic spi_clk,
    output logic spi_cs_n,
    output logic spi_mosi,
    input  logic spi_miso
);

    localparam real HALF_PERIOD_NS = 25.0;
    localparam real SELECT_NS      = 30.0;
    localparam real DESELECT_NS    = 120.0;

    realtime last_rising_edge = 0.0;

    initial begin
        spi_clk  = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
    end

    // -----------------------------------------------------------------------
    // Bit level
    // -----------------------------------------------------------------------
    task automatic select();
        if (spi_miso !== 1'b0) begin
            fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
        end
        spi_cs_n = 1'b0;
        #(SELECT_NS);
    endtask

    // A select without clocks performs nothing. It gives the serial logic a
    // reset edge after power-up, because its reset level is already low at
    // time zero, which an edge-triggered model from a random start never
    // sees. spi_miso is not checked, since it may still hold its start value.
    task automatic pulse_select();
        #(SELECT_NS);
        spi_cs_n = 1'b0;
        #(SELECT_NS);
        spi_cs_n = 1'b1;
        #(DESELECT_NS);
    endtask

    // The sample is taken just before the rising edge, which is where a host
    // with zero hold time sees the bit launched by the previous rising edge.
    task automatic clock_bit(input logic mosi_bit, output logic miso_bit);
        spi_mosi = mosi_bit;
        #(HALF_PERIOD_NS);
        miso_bit         = spi_miso;
        spi_clk          = 1'b1;
        last_rising_edge = $realtime;
        #(HALF_PERIOD_NS);
        spi_clk = 1'b0;
    endtask

    task automatic deselect();
        #(HALF_PERIOD_NS);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(DESELECT_NS);
    endtask

    // Shifts bits [first:last] of a 56-bit frame, MSB first, and keeps the
    // sampled MISO bits at the same positions.
    task automatic shift(input logic [55:0] frame, input int first, input int last,
                         inout logic [55:0] sampled);
        logic miso_bit;
        for (int position = first; position >= last; position--) begin
            clock_bit(frame[position], miso_bit);
            sampled[position] = miso_bit;
        end
    endtask

    // -----------------------------------------------------------------------
    // Whole transfers
    // -----------------------------------------------------------------------
    // clocks is the number of spi_clk periods; 48 for a write and 56 for a
    // read, fewer or more for the cut and padded cases.
    task automatic transfer(input bit write, input logic [8:0] address, input logic [31:0] data,
                            input int clocks, output logic [31:0] read_data);
        logic [55:0] frame;
        logic [55:0] sampled;
        logic        miso_bit;

        if (write) frame = {1'b1, 6'b0, address, data, 8'h00};
        else       frame = {1'b0, 6'b0, address, 8'h00, 32'h0};
        sampled = '0;

        select();
        for (int clock = 1; clock <= clocks; clock++) begin
            clock_bit((clock <= 56) ? frame[56 - clock] : 1'b0, miso_bit);
            if (clock <= 56) sampled[56 - clock] = miso_bit;
            if ((write || clock <= 24 || clock > 56) && miso_bit !== 1'b0) begin
                fail($sformatf("spi_miso is %b at rising edge %0d of a %s of %h",
                               miso_bit, clock, write ? "write" : "read", address));
            end
        end
        deselect();

        read_data = sampled[31:0];
        if (!write && clocks >= 56 && $isunknown(read_data)) begin
            fail($sformatf("read of %h returned %h", address, read_data));
        end
    endtask

    task automatic write_word(input logic [8:0] address, input logic [31:0] data);
        logic [31:0] unused;
        transfer(1, address, data, 48, unused);
    endtask

    task automatic read_word(input logic [8:0] address, output logic [31:0] data);
        transfer(0, address, 32'h0, 56, data);
    endtask

    task automatic expect_word(input logic [8:0] address, input logic [31:0] expected,
                               input string what);
        logic [31:0] data;
        read_word(address, data);
        if (data !== expected) begin
            fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
        end
    endtask

    // -----------------------------------------------------------------------
    // Split write
    // -----------------------------------------------------------------------
    // The caller runs 47 clocks, waits for its own event and then gives the
    // 48th clock, which is the edge that performs the write.
    logic [55:0] split_frame;
    logic [55:0] split_sampled;

    task automatic begin_write(input logic [8:0] address, input logic [31:0] data);
        split_frame   = {1'b1, 6'b0, address, data, 8'h00};
        split_sampled = '0;
        select();
        shift(split_frame, 55, 9, split_sampled);
    endtask

    task automatic finish_write();
        shift(split_frame, 8, 8, split_sampled);
        deselect();
    endtask

    // Read and compare under a mask, for registers with live bits.
    task automatic expect_masked(input logic [8:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string what);
        logic [31:0] data;
        read_word(address, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("%s: read %h from %h, expected %h under mask %h",
                           what, data, address, expected, mask));
        end
    endtask

endmodule
