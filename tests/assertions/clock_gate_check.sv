// ---------------------------------------------------------------------------
// clock_gate_check.sv   Gated clock pulses only with its enable
// ---------------------------------------------------------------------------
module clock_gate_check (
    input logic CLK,
    input logic GATE,
    input logic GCLK
);

    import beigel_flp_tb_pkg::*;

    logic enable_latched;
    logic pulse_expected;
    logic pulse_seen = 1'b0;

    initial gate_checkers++;

    // Enable as the cell's latch holds it through the high phase
    always @(CLK or GATE) begin
        if (!CLK) enable_latched = GATE;
    end

    always @(posedge CLK) begin
        pulse_expected = enable_latched;
    end

    always @(posedge GCLK) begin
        pulse_seen = 1'b1;
    end

    // The test pin is scan_en, which the bench never raises, so every high
    // phase of CLK must reach GCLK exactly when the enable was high. The test
    // pin is not read, because it is what the check stands against.
    always @(negedge CLK) begin
        if (beigel_flp_tb.scan_en === 1'b0 && !$isunknown(pulse_expected)) begin
            gate_edges_checked++;
            if (pulse_seen && !pulse_expected) begin
                fail($sformatf("clock gate %m: GCLK pulsed with its enable low and scan_en low"));
            end else if (!pulse_seen && pulse_expected) begin
                fail($sformatf("clock gate %m: GCLK stayed low with its enable high"));
            end
        end
        pulse_seen = 1'b0;
    end

endmodule

bind sg13g2_slgcp_1 clock_gate_check u_clock_gate_check (
    .CLK (CLK),
    .GATE(GATE),
    .GCLK(GCLK)
);
