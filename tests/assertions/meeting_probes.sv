// ---------------------------------------------------------------------------
// meeting_probes.sv   Counters of shared port meetings
// ---------------------------------------------------------------------------

// ---------------------------------------------------------------------------
// Window start request held by a search table fetch
// ---------------------------------------------------------------------------
module table_meeting_probe (
    input logic clk,
    input logic rst_n,
    input logic extractor_geo_req,
    input logic fit_geo_req,
    input logic geo_gnt
);

    initial beigel_flp_tb_pkg::table_probes++;

    // The fit has priority inside the front, so a refused extraction request
    // with no fit request means that the search holds the port.
    always @(posedge clk) begin
        if (rst_n && extractor_geo_req && !fit_geo_req && !geo_gnt) begin
            beigel_flp_tb_pkg::table_meetings++;
        end
    end

endmodule

// ---------------------------------------------------------------------------
// Conversion write held by a readout read
// ---------------------------------------------------------------------------
module held_write_probe (
    input logic clk,
    input logic rst_n,
    input logic law_wen,
    input logic law_stall
);

    initial beigel_flp_tb_pkg::write_probes++;

    always @(posedge clk) begin
        if (rst_n && law_wen && law_stall) begin
            beigel_flp_tb_pkg::held_writes++;
        end
    end

endmodule

bind frame_front table_meeting_probe u_table_meeting_probe (
    .clk              (clk),
    .rst_n            (rst_n),
    .extractor_geo_req(extractor_geo_req),
    .fit_geo_req      (fit_geo_req),
    .geo_gnt          (geo_gnt)
);

bind law_convert held_write_probe u_held_write_probe (
    .clk      (clk),
    .rst_n    (rst_n),
    .law_wen  (law_wen),
    .law_stall(law_stall)
);
