// ---------------------------------------------------------------------------
// lanes_tb.sv   Chip testbench with another search lane count
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

// The simulator sets parameters of top modules only, and LANES sits in the
// core, so this top holds the chip testbench and overrides it there.
module lanes_tb;

`ifndef CHECK_LANES
    `define CHECK_LANES 8
`endif

    beigel_flp_tb bench ();

    defparam bench.dut.u_core.LANES = `CHECK_LANES;

    initial begin
        $display("NOTE  lanes: search built with %0d lanes", bench.dut.u_core.u_search.LANES);
    end

endmodule
