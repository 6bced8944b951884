// ---------------------------------------------------------------------------
// register_file.sv   Control registers, status, interrupt and geometry arbiter
// ---------------------------------------------------------------------------
module register_file #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    // register requests
    input  logic        req_valid,
    input  logic        req_write,
    input  logic [8:0]  req_addr,
    input  logic [31:0] req_wdata,
    output logic        resp_valid,
    output logic [31:0] resp_rdata,

    // control
    output logic        run,
    output logic        abort_pulse,
    output logic        bist_start_pulse,
    output logic [15:0] velocity_ratio,
    output logic [15:0] range_scale,
    output logic [23:0] delay_scale,

    // status
    input  logic        busy,
    input  logic        frame_done,
    input  logic        trig_refused,
    input  logic        bist_refused,
    input  logic        bist_running,
    input  logic        bist_done,
    input  logic [10:0] bist_fail,
    input  logic [15:0] frame_count,
    output logic        irq,

    // geometry requesters
    input  logic        search_geo_req,
    input  logic [7:0]  search_geo_addr,
    output logic        search_geo_gnt,
    output logic        search_geo_rvalid,
    input  logic        fit_geo_req,
    input  logic [7:0]  fit_geo_addr,
    output logic        fit_geo_gnt,
    output logic        fit_geo_rvalid,

    // geometry table functional port
    output logic        geo_men,
    output logic        geo_wen,
    output logic        geo_ren,
    output logic [7:0]  geo_addr,
    output logic [31:0] geo_din,
    input  logic [31:0] geo_rdata
);

    // -----------------------------------------------------------------------
    // Register map
    // -----------------------------------------------------------------------

    localparam logic [7:0]  ADDR_ID             = 8'h00;
    localparam logic [7:0]  ADDR_CONTROL        = 8'h01;
    localparam logic [7:0]  ADDR_STATUS         = 8'h02;
    localparam logic [7:0]  ADDR_IRQ_ENABLE     = 8'h03;
    localparam logic [7:0]  ADDR_VELOCITY_RATIO = 8'h04;
    localparam logic [7:0]  ADDR_RANGE_SCALE    = 8'h05;
    localparam logic [7:0]  ADDR_DELAY_SCALE    = 8'h06;
    localparam logic [7:0]  ADDR_FRAME_COUNT    = 8'h07;
    localparam logic [7:0]  ADDR_BIST_RESULT    = 8'h08;
    localparam logic [7:0]  ADDR_CONFIG         = 8'h09;
    localparam logic [7:0]  ADDR_SCRATCH        = 8'h0A;

    // The chip code's upper 24 bits are fixed; the lower 8 bits are the
    // revision code, which a metal-only change can move (revision_code.sv).
    localparam logic [23:0] CHIP_CODE           = 24'hBE16_00;
    localparam logic [7:0]  REVISION            = 8'h01;
    localparam logic [7:0]  LAW_COUNT           = 8'd128;
    localparam logic [3:0]  LANE_COUNT          = 4'(LANES);

    // -----------------------------------------------------------------------
    // Request decode
    // -----------------------------------------------------------------------

    logic register_access;
    logic register_write;
    logic geometry_access;
    logic geometry_blocked;

    assign register_access  = req_valid && !req_addr[8];
    assign register_write   = register_access && req_write;
    assign geometry_access  = req_valid && req_addr[8] && !bist_running;
    assign geometry_blocked = req_valid && req_addr[8] && bist_running;

    // -----------------------------------------------------------------------
    // Read-write registers
    // -----------------------------------------------------------------------

    logic [4:1]  irq_enable;
    logic [31:0] scratch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run            <= 1'b0;
            irq_enable     <= '0;
            velocity_ratio <= 16'h1000;
            range_scale    <= 16'h3CA0;
            delay_scale    <= 24'h029072;
            scratch        <= '0;
        end else if (register_write) begin
            case (req_addr[7:0])
                ADDR_CONTROL:        run            <= req_wdata[0];
                ADDR_IRQ_ENABLE:     irq_enable     <= req_wdata[4:1];
                ADDR_VELOCITY_RATIO: velocity_ratio <= req_wdata[15:0];
                ADDR_RANGE_SCALE:    range_scale    <= req_wdata[15:0];
                ADDR_DELAY_SCALE:    delay_scale    <= req_wdata[23:0];
                ADDR_SCRATCH:        scratch        <= req_wdata;
                default:             ;
            endcase
        end
    end

    // Command pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abort_pulse      <= 1'b0;
            bist_start_pulse <= 1'b0;
        end else begin
            abort_pulse      <= register_write && (req_addr[7:0] == ADDR_CONTROL) && req_wdata[1];
            bist_start_pulse <= register_write && (req_addr[7:0] == ADDR_CONTROL) && req_wdata[2];
        end
    end

    // -----------------------------------------------------------------------
    // Status and interrupt
    // -----------------------------------------------------------------------

    logic [4:1]  sticky;
    logic [4:1]  sticky_clear;
    logic [4:1]  sticky_set;
    logic [10:0] bist_result;

    assign sticky_clear = (register_write && (req_addr[7:0] == ADDR_STATUS)) ? req_wdata[4:1] : 4'b0;
    assign sticky_set   = {bist_refused, bist_done, trig_refused, frame_done};

    // An event in the cycle of its clear is kept.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= '0;
        end else begin
            sticky <= (sticky & ~sticky_clear) | sticky_set;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_result <= '0;
        end else if (bist_done) begin
            bist_result <= bist_fail;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= |(sticky & irq_enable);
        end
    end

    // -----------------------------------------------------------------------
    // Register read
    // -----------------------------------------------------------------------

    logic [31:0] register_rdata;
    logic [7:0]  revision;

    // Revision code from metal-programmable tie cells: 0x01, so that the
    // identification register reads 0xBE16_0001
    revision_code #(.VALUE(REVISION)) u_revision (
        .revision(revision)
    );

    always_comb begin
        register_rdata = '0;
        case (req_addr[7:0])
            ADDR_ID:             register_rdata = {CHIP_CODE, revision};
            ADDR_CONTROL:        register_rdata[0] = run;
            ADDR_STATUS:         register_rdata = {23'b0, bist_running, 3'b0, sticky, busy};
            ADDR_IRQ_ENABLE:     register_rdata[4:1] = irq_enable;
            ADDR_VELOCITY_RATIO: register_rdata[15:0] = velocity_ratio;
            ADDR_RANGE_SCALE:    register_rdata[15:0] = range_scale;
            ADDR_DELAY_SCALE:    register_rdata[23:0] = delay_scale;
            ADDR_FRAME_COUNT:    register_rdata[15:0] = frame_count;
            ADDR_BIST_RESULT:    register_rdata[10:0] = bist_result;
            ADDR_CONFIG:         register_rdata = {16'b0, LAW_COUNT, 4'b0, LANE_COUNT};
            ADDR_SCRATCH:        register_rdata = scratch;
            default:             register_rdata = '0;
        endcase
    end

    // -----------------------------------------------------------------------
    // Geometry table arbiter
    // -----------------------------------------------------------------------

    logic spi_geo_pending;
    logic spi_geo_gnt;
    logic spi_geo_rvalid;
    logic search_read_issued;
    logic fit_read_issued;
    logic spi_read_issued;

    // Fixed priority: search, fit, SPI
    assign search_geo_gnt = search_geo_req;
    assign fit_geo_gnt    = fit_geo_req && !search_geo_req;
    assign spi_geo_gnt    = spi_geo_pending && !search_geo_req && !fit_geo_req;

    assign geo_men  = search_geo_req || fit_geo_req || spi_geo_pending;
    assign geo_wen  = spi_geo_gnt && req_write;
    assign geo_ren  = geo_men && !geo_wen;
    assign geo_din  = req_wdata;

    always_comb begin
        if (search_geo_req) begin
            geo_addr = search_geo_addr;
        end else if (fit_geo_req) begin
            geo_addr = fit_geo_addr;
        end else begin
            geo_addr = req_addr[7:0];
        end
    end

    // Read valid two cycles after the grant
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_read_issued <= 1'b0;
            fit_read_issued    <= 1'b0;
            spi_read_issued    <= 1'b0;
            search_geo_rvalid  <= 1'b0;
            fit_geo_rvalid     <= 1'b0;
            spi_geo_rvalid     <= 1'b0;
        end else begin
            search_read_issued <= search_geo_gnt;
            fit_read_issued    <= fit_geo_gnt;
            spi_read_issued    <= spi_geo_gnt && !req_write;
            search_geo_rvalid  <= search_read_issued;
            fit_geo_rvalid     <= fit_read_issued;
            spi_geo_rvalid     <= spi_read_issued;
        end
    end

    // SPI geometry access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_geo_pending <= 1'b0;
        end else if (geometry_access) begin
            spi_geo_pending <= 1'b1;
        end else if (spi_geo_gnt) begin
            spi_geo_pending <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Response
    // -----------------------------------------------------------------------

    // resp_rdata holds until the next response, because the SPI side samples
    // it in its own clock after the acknowledge has crossed.
    // A geometry access while BIST owns the macro is answered at once, a
    // write is dropped and a read gives 0. Every request is then answered
    // within a few cycles, which the SPI acknowledge toggle relies on.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resp_valid <= 1'b0;
            resp_rdata <= '0;
        end else begin
            resp_valid <= register_access || geometry_blocked || (spi_geo_gnt && req_write) || spi_geo_rvalid;
            if (register_access && !req_write) begin
                resp_rdata <= register_rdata;
            end else if (geometry_blocked) begin
                resp_rdata <= '0;
            end else if (spi_geo_rvalid) begin
                resp_rdata <= geo_rdata;
            end
        end
    end

endmodule
