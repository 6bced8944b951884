// ---------------------------------------------------------------------------
// reset_release_check.sv   Domain reset release through its synchronizer
// ---------------------------------------------------------------------------
module reset_release_check (
    input logic rst_n_in,
    input logic rst_n_out
);

    import beigel_flp_tb_pkg::*;

    localparam int  SYNC_EDGES = 2;
    localparam real SETTLE_NS  = 0.1;

    // The check binds into every two-input mux cell and keeps only the
    // bypass cells of the three domain reset synchronizers.
    int    domain = -1;
    string name;

    function automatic bit holds(input string text, input string part);
        for (int i = 0; i + part.len() <= text.len(); i++) begin
            if (text.substr(i, i + part.len() - 1) == part) return 1;
        end
        return 0;
    endfunction

    initial begin
        reset_checkers++;
        name = $sformatf("%m");
        if (holds(name, "u_core_rst_sync")) domain = 0;
        if (holds(name, "u_echo_rst_sync")) domain = 1;
        if (holds(name, "u_law_rst_sync"))  domain = 2;
        if (domain >= 0) reset_domains++;
    end

    // Domain clocks at the board pins, where law_clk is the law domain root
    logic domain_clock;

    always_comb begin
        case (domain)
            0:       domain_clock = beigel_flp_tb.core_clk;
            1:       domain_clock = beigel_flp_tb.echo_clk;
            2:       domain_clock = beigel_flp_tb.law_clk;
            default: domain_clock = 1'b0;
        endcase
    end

    // -----------------------------------------------------------------------
    // Assertion and release
    // -----------------------------------------------------------------------
    // In test mode the domain reset follows rst_n at once. Otherwise it
    // falls at once and rises at the second domain clock edge after rst_n.
    // The mux select is not read, because it is what the checks stand against.
    bit asserted  = 0;
    bit releasing = 0;
    int edges     = 0;

    always @(negedge rst_n_in) begin
        if (domain >= 0) begin
            asserted  = 1;
            releasing = 0;
            #(SETTLE_NS);
            if (rst_n_out !== 1'b0) fail($sformatf("%s: domain reset did not fall with rst_n", name));
        end
    end

    always @(posedge rst_n_in) begin
        if (asserted && beigel_flp_tb.test_mode === 1'b1) begin
            #(SETTLE_NS);
            if (rst_n_out !== 1'b1) begin
                fail($sformatf("%s: domain reset not released with rst_n in test mode", name));
            end else begin
                reset_releases_checked++;
            end
        end else if (asserted) begin
            edges     = 0;
            releasing = 1;
            #(SETTLE_NS);
            if (rst_n_out !== 1'b0) fail($sformatf("%s: domain reset released at once with rst_n", name));
        end
    end

    always @(posedge domain_clock) begin
        if (releasing) begin
            edges++;
            #(SETTLE_NS);
            if (edges < SYNC_EDGES && rst_n_out !== 1'b0) begin
                releasing = 0;
                fail($sformatf("%s: domain reset released at clock edge %0d after rst_n, expected %0d",
                               name, edges, SYNC_EDGES));
            end else if (edges == SYNC_EDGES) begin
                releasing = 0;
                if (rst_n_out !== 1'b1) begin
                    fail($sformatf("%s: domain reset still low at clock edge %0d after rst_n", name, edges));
                end else begin
                    reset_releases_checked++;
                end
            end
        end
    end

endmodule

bind sg13g2_mux2_1 reset_release_check u_reset_release_check (
    .rst_n_in (A1),
    .rst_n_out(X)
);
