// ---------------------------------------------------------------------------
// power_window.sv   Activity window and events of the bench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module power_window;

    string saif_file;
    real   from_ns;
    real   to_ns = 0.0;

    // The simulator's SAIF counts from the first $dumpvars to the end of the
    // run and takes no $dumpoff, so a bounded window ends the run.
    initial begin
        if ($value$plusargs("power_saif=%s", saif_file)) begin
            if (!$value$plusargs("power_from_ns=%f", from_ns)) begin
                $display("ERROR power window: +power_from_ns is missing");
                $finish;
            end
            void'($value$plusargs("power_to_ns=%f", to_ns));
            #(from_ns);
            $dumpfile(saif_file);
            $dumpvars(0, beigel_flp_tb.dut);
            $display("POWER window_open %0.3f", $realtime);
            if (to_ns > 0.0) begin
                #(to_ns - from_ns);
                $display("POWER window_close %0.3f", $realtime);
                $finish;
            end
        end
    end

    // Events that bound the windows
    always @(beigel_flp_tb.busy) begin
        $display("POWER busy %b %0.3f", beigel_flp_tb.busy, $realtime);
    end

    always @(posedge beigel_flp_tb.trigger) begin
        $display("POWER trigger %0.3f", $realtime);
    end

    always @(beigel_flp_tb.u_law.frames_done) begin
        $display("POWER frame_done %0d %0.3f", beigel_flp_tb.u_law.frames_done, $realtime);
    end

    always @(beigel_flp_tb.law_valid) begin
        $display("POWER law_valid %b %0.3f", beigel_flp_tb.law_valid, $realtime);
    end

    final begin
        $display("POWER run_end %0.3f", $realtime);
    end

endmodule

bind beigel_flp_tb power_window u_power_window ();
