// ---------------------------------------------------------------------------
// fermat_search.sv   Fermat search unit: sequencing, lanes, law conversion
// ---------------------------------------------------------------------------
module fermat_search #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start,
    input  logic        abort,
    input  logic        bank,
    output logic        busy,
    output logic        done,

    input  logic [15:0] velocity_ratio,
    input  logic [23:0] delay_scale,

    // Profile bank read port
    output logic        prof_ren,
    output logic        prof_bank,
    output logic [7:0]  prof_addr,
    input  logic [31:0] prof_rdata,

    // Geometry table requester
    output logic        geo_req,
    output logic [7:0]  geo_addr,
    input  logic        geo_gnt,
    input  logic [31:0] geo_rdata,
    input  logic        geo_rvalid,

    // Law bank write port
    output logic        law_wen,
    output logic [10:0] law_addr,
    output logic [63:0] law_din,
    input  logic        law_stall
);

    localparam int PAIRS = (LANES + 1) / 2;

    // -----------------------------------------------------------------------
    // Datapath clock gate
    // -----------------------------------------------------------------------
    // Open while busy, and in the abort cycle so that the lanes flush.
    logic datapath_clk;
    logic datapath_enable;

    assign datapath_enable = busy || abort;

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (datapath_enable),
        .test_enable(scan_en),
        .gclk       (datapath_clk)
    );

    // -----------------------------------------------------------------------
    // Sequencing
    // -----------------------------------------------------------------------
    logic                   finish;
    logic                   run_start;
    logic [15:0]            velocity_ratio_frame;
    logic                   read_valid;
    logic                   read_law_first;
    logic [PAIRS-1:0][31:0] distribution_point;
    logic [PAIRS-1:0]       distribution_valid;
    logic [PAIRS-1:0]       distribution_first;
    logic [PAIRS-1:0]       distribution_last;
    logic [LANES-1:0]       element_load;
    logic                   element_load_valid;
    logic [5:0]             element_load_index;
    logic                   focal_load;

    search_control #(
        .LANES(LANES)
    ) u_control (
        .clk                 (clk),
        .rst_n               (rst_n),
        .start               (start),
        .abort               (abort),
        .bank                (bank),
        .finish              (finish),
        .busy                (busy),
        .run_start           (run_start),
        .velocity_ratio      (velocity_ratio),
        .velocity_ratio_frame(velocity_ratio_frame),
        .prof_ren            (prof_ren),
        .prof_bank           (prof_bank),
        .prof_addr           (prof_addr),
        .prof_rdata          (prof_rdata),
        .geo_req             (geo_req),
        .geo_addr            (geo_addr),
        .geo_gnt             (geo_gnt),
        .geo_rvalid          (geo_rvalid),
        .read_valid          (read_valid),
        .read_law_first      (read_law_first),
        .distribution_point  (distribution_point),
        .distribution_valid  (distribution_valid),
        .distribution_first  (distribution_first),
        .distribution_last   (distribution_last),
        .element_load        (element_load),
        .element_load_valid  (element_load_valid),
        .element_load_index  (element_load_index),
        .focal_load          (focal_load)
    );

    // -----------------------------------------------------------------------
    // Shared leg
    // -----------------------------------------------------------------------
    logic [PAIRS-1:0][17:0] leg;
    logic [PAIRS-1:0]       leg_valid;

    leg_unit #(
        .LANES(LANES)
    ) u_leg (
        .clk            (datapath_clk),
        .rst_n          (rst_n),
        .flush          (abort),
        .point          (prof_rdata),
        .point_valid    (read_valid),
        .point_law_first(read_law_first),
        .focal_load     (focal_load),
        .focal_position (geo_rdata),
        .velocity_ratio (velocity_ratio_frame),
        .leg            (leg),
        .leg_valid      (leg_valid)
    );

    // -----------------------------------------------------------------------
    // Lanes
    // -----------------------------------------------------------------------
    logic [LANES-1:0]       result_valid;
    logic [LANES-1:0][5:0]  result_element;
    logic [LANES-1:0][18:0] result_minimum;

    for (genvar j = 0; j < LANES; j++) begin : g_lane
        fermat_lane u_lane (
            .clk                  (datapath_clk),
            .rst_n                (rst_n),
            .flush                (abort),
            .point                (distribution_point[j/2]),
            .point_valid          (distribution_valid[j/2]),
            .point_first          (distribution_first[j/2]),
            .point_last           (distribution_last[j/2]),
            .leg                  (leg[j/2]),
            .leg_valid            (leg_valid[j/2]),
            .element_load         (element_load[j]),
            .element_load_valid   (element_load_valid),
            .element_load_index   (element_load_index),
            .element_load_position(geo_rdata),
            .result_valid         (result_valid[j]),
            .result_element       (result_element[j]),
            .result_minimum       (result_minimum[j])
        );
    end

    // -----------------------------------------------------------------------
    // Law conversion
    // -----------------------------------------------------------------------
    law_convert #(
        .LANES(LANES)
    ) u_convert (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .start         (run_start),
        .abort         (abort),
        .delay_scale   (delay_scale),
        .finish        (finish),
        .done          (done),
        .result_valid  (result_valid),
        .result_element(result_element),
        .result_minimum(result_minimum),
        .law_wen       (law_wen),
        .law_addr      (law_addr),
        .law_din       (law_din),
        .law_stall     (law_stall)
    );

endmodule
