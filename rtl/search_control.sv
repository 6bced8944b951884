// ---------------------------------------------------------------------------
// search_control.sv   Law, pass and point sequencing with broadcast registers
// ---------------------------------------------------------------------------
module search_control #(
    parameter int LANES = 8
) (
    input  logic                           clk,
    input  logic                           rst_n,

    input  logic                           start,
    input  logic                           abort,
    input  logic                           bank,
    input  logic                           finish,
    output logic                           busy,
    output logic                           run_start,

    input  logic [15:0]                    velocity_ratio,
    output logic [15:0]                    velocity_ratio_frame,

    // Profile bank read port
    output logic                           prof_ren,
    output logic                           prof_bank,
    output logic [7:0]                     prof_addr,
    input  logic [31:0]                    prof_rdata,

    // Geometry table requester
    output logic                           geo_req,
    output logic [7:0]                     geo_addr,
    input  logic                           geo_gnt,
    input  logic                           geo_rvalid,

    // Sideband of the point in the profile read register
    output logic                           read_valid,
    output logic                           read_law_first,

    // Distribution registers, one per lane pair
    output logic [(LANES+1)/2-1:0][31:0]   distribution_point,
    output logic [(LANES+1)/2-1:0]         distribution_valid,
    output logic [(LANES+1)/2-1:0]         distribution_first,
    output logic [(LANES+1)/2-1:0]         distribution_last,

    // Geometry loads into the lanes and the leg unit
    output logic [LANES-1:0]               element_load,
    output logic                           element_load_valid,
    output logic [5:0]                     element_load_index,
    output logic                           focal_load
);

    localparam int PASSES      = (64 + LANES - 1) / LANES;
    localparam int PAIRS       = (LANES + 1) / 2;
    localparam int LAST_LAW    = 127;
    localparam int LAST_POINT  = 255;
    localparam int FOCAL_SLOT  = LANES;

    // The fetch for the next pass starts a few points into the current one.
    // Its first element load must come after the lanes have taken the
    // current element, which happens three cycles after point 0 is read.
    localparam int FETCH_POINT = 4;

    // -----------------------------------------------------------------------
    // Run state
    // -----------------------------------------------------------------------
    logic       running;
    logic       streaming;
    logic       issue_valid;
    logic [7:0] point;
    logic [3:0] pass;
    logic [6:0] law;
    logic [6:0] pass_base;
    logic       bank_frame;
    logic       fetch_ready;

    logic point_last;
    logic pass_last;
    logic law_last;
    logic stream_end;
    logic fetch_launch;

    assign point_last = point == 8'(LAST_POINT);
    assign pass_last  = pass == 4'(PASSES - 1);
    assign law_last   = law == 7'(LAST_LAW);
    assign stream_end = issue_valid && point_last && pass_last && law_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running              <= 1'b0;
            streaming            <= 1'b0;
            bank_frame           <= 1'b0;
            velocity_ratio_frame <= '0;
        end else if (abort) begin
            running   <= 1'b0;
            streaming <= 1'b0;
        end else if (run_start) begin
            running              <= 1'b1;
            streaming            <= 1'b1;
            bank_frame           <= bank;
            velocity_ratio_frame <= velocity_ratio;
        end else begin
            if (finish) begin
                running <= 1'b0;
            end
            if (stream_end) begin
                streaming <= 1'b0;
            end
        end
    end

    assign busy      = running;
    assign run_start = start && !running;

    // -----------------------------------------------------------------------
    // Point issue
    // -----------------------------------------------------------------------
    // A pass starts only once its elements are loaded. The geometry port
    // gives the search priority, so in practice no gap appears.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            point       <= '0;
            pass        <= '0;
            law         <= '0;
            pass_base   <= '0;
        end else if (abort) begin
            issue_valid <= 1'b0;
        end else if (run_start) begin
            issue_valid <= 1'b0;
            point       <= '0;
            pass        <= '0;
            law         <= '0;
            pass_base   <= '0;
        end else if (issue_valid) begin
            issue_valid <= !stream_end && (!point_last || fetch_ready);
            point       <= point + 8'd1;
            if (point_last && pass_last) begin
                pass      <= '0;
                pass_base <= '0;
                law       <= law + 7'd1;
            end else if (point_last) begin
                pass      <= pass + 4'd1;
                pass_base <= pass_base + 7'(LANES);
            end
        end else if (streaming) begin
            issue_valid <= fetch_ready;
        end
    end

    assign prof_ren  = issue_valid;
    assign prof_bank = bank_frame;
    assign prof_addr = point;

    // -----------------------------------------------------------------------
    // Geometry fetch for the next pass
    // -----------------------------------------------------------------------
    // Slots 0 to LANES-1 load the lanes, slot LANES the focal point when the
    // next pass starts a law. Elements past 63 are loaded as invalid without
    // a geometry read.
    logic       fetch_active;
    logic [3:0] fetch_slot;
    logic [6:0] fetch_element;
    logic       fetch_focal;
    logic [6:0] fetch_law;
    logic       fetch_element_slot;
    logic       fetch_focal_slot;
    logic       fetch_step;
    logic       fetch_drained;

    // Return tags, two cycles deep like the geometry read
    logic       tag_valid    [0:1];
    logic [3:0] tag_slot     [0:1];
    logic       tag_readable [0:1];
    logic [5:0] tag_index    [0:1];

    assign fetch_launch = run_start || (issue_valid && point == 8'(FETCH_POINT) && !(pass_last && law_last));

    assign fetch_element_slot = fetch_active && fetch_slot < 4'(FOCAL_SLOT);
    assign fetch_focal_slot   = fetch_active && fetch_slot == 4'(FOCAL_SLOT);

    assign geo_req  = (fetch_element_slot && !fetch_element[6]) || (fetch_focal_slot && fetch_focal);
    assign geo_addr = fetch_element_slot ? {2'b10, fetch_element[5:0]} : {1'b0, fetch_law};

    assign fetch_step    = fetch_active && fetch_slot <= 4'(FOCAL_SLOT) && (!geo_req || geo_gnt);
    assign fetch_drained = fetch_active && fetch_slot > 4'(FOCAL_SLOT) && !tag_valid[0] && !tag_valid[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_active  <= 1'b0;
            fetch_slot    <= '0;
            fetch_element <= '0;
            fetch_focal   <= 1'b0;
            fetch_law     <= '0;
        end else if (abort) begin
            fetch_active <= 1'b0;
        end else if (fetch_launch) begin
            fetch_active <= 1'b1;
            fetch_slot   <= '0;
            if (run_start) begin
                fetch_element <= '0;
                fetch_focal   <= 1'b1;
                fetch_law     <= '0;
            end else if (pass_last) begin
                fetch_element <= '0;
                fetch_focal   <= 1'b1;
                fetch_law     <= law + 7'd1;
            end else begin
                fetch_element <= pass_base + 7'(LANES);
                fetch_focal   <= 1'b0;
                fetch_law     <= law;
            end
        end else if (fetch_step) begin
            fetch_slot    <= fetch_slot + 4'd1;
            fetch_element <= fetch_element + 7'd1;
        end else if (fetch_drained) begin
            fetch_active <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_ready <= 1'b0;
        end else if (abort || run_start) begin
            fetch_ready <= 1'b0;
        end else if (fetch_drained) begin
            fetch_ready <= 1'b1;
        end else if (issue_valid && point == 8'd0) begin
            fetch_ready <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid[0]    <= 1'b0;
            tag_slot[0]     <= '0;
            tag_readable[0] <= 1'b0;
            tag_index[0]    <= '0;
            tag_valid[1]    <= 1'b0;
            tag_slot[1]     <= '0;
            tag_readable[1] <= 1'b0;
            tag_index[1]    <= '0;
        end else begin
            tag_valid[0]    <= fetch_step && !abort && (fetch_element_slot || fetch_focal);
            tag_slot[0]     <= fetch_slot;
            tag_readable[0] <= geo_req;
            tag_index[0]    <= fetch_element[5:0];
            tag_valid[1]    <= tag_valid[0] && !abort;
            tag_slot[1]     <= tag_slot[0];
            tag_readable[1] <= tag_readable[0];
            tag_index[1]    <= tag_index[0];
        end
    end

    // Loads happen in the cycle the read data arrives
    logic tag_load;

    assign tag_load = tag_valid[1] && (!tag_readable[1] || geo_rvalid);

    for (genvar j = 0; j < LANES; j++) begin : g_element_load
        assign element_load[j] = tag_load && tag_slot[1] == 4'(j);
    end

    assign element_load_valid = tag_readable[1];
    assign element_load_index = tag_index[1];
    assign focal_load         = tag_load && tag_slot[1] == 4'(FOCAL_SLOT);

    // -----------------------------------------------------------------------
    // Point sideband
    // -----------------------------------------------------------------------
    // Follows the profile read: access stage (macro access), read stage (data
    // in the profile read register).
    logic access_valid;
    logic access_first;
    logic access_last;
    logic access_law_first;
    logic read_first;
    logic read_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid     <= 1'b0;
            access_first     <= 1'b0;
            access_last      <= 1'b0;
            access_law_first <= 1'b0;
            read_valid       <= 1'b0;
            read_first       <= 1'b0;
            read_last        <= 1'b0;
            read_law_first   <= 1'b0;
        end else begin
            access_valid     <= issue_valid && !abort;
            access_first     <= point == 8'd0;
            access_last      <= point_last;
            access_law_first <= point == 8'd0 && pass == 4'd0;
            read_valid       <= access_valid && !abort;
            read_first       <= access_first;
            read_last        <= access_last;
            read_law_first   <= access_law_first;
        end
    end

    // -----------------------------------------------------------------------
    // Distribution registers
    // -----------------------------------------------------------------------
    // One register per lane pair for fan-out. They are equal by design, so
    // keep attributes stop synthesis from merging them.
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        (* keep *) logic [31:0] point_copy;
        (* keep *) logic        valid_copy;
        (* keep *) logic        first_copy;
        (* keep *) logic        last_copy;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                point_copy <= '0;
                valid_copy <= 1'b0;
                first_copy <= 1'b0;
                last_copy  <= 1'b0;
            end else begin
                point_copy <= prof_rdata;
                valid_copy <= read_valid && !abort;
                first_copy <= read_first;
                last_copy  <= read_last;
            end
        end

        assign distribution_point[p] = point_copy;
        assign distribution_valid[p] = valid_copy;
        assign distribution_first[p] = first_copy;
        assign distribution_last[p]  = last_copy;
    end

endmodule
