// ---------------------------------------------------------------------------
// test_power_window.sv   Activity window and events of a test run
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

`ifndef TEST_POWER_TOP
`define TEST_POWER_TOP beigel_flp_tb
`endif
`ifndef TEST_POWER_DUT
`define TEST_POWER_DUT dut
`endif

module test_power_window;

    real from_ns;
    real to_ns;
    bit  edges;
    bit  macros;

    // The simulator counts activity from the window's start to the end of
    // the run, so the run ends with the window.
    initial begin
        edges  = $test$plusargs("power_edges");
        macros = $test$plusargs("power_macros");
        if ($value$plusargs("power_from_ns=%f", from_ns)) begin
            if (!$value$plusargs("power_to_ns=%f", to_ns) || to_ns <= from_ns) begin
                $display("ERROR power window: +power_to_ns is missing or not after +power_from_ns");
                $finish;
            end
            #(from_ns);
            $display("POWER window_open %0.3f", $realtime);
            #(to_ns - from_ns);
            $display("POWER window_close %0.3f", $realtime);
            $finish;
        end
    end

    // Shift and capture edges
    always @(posedge `TEST_POWER_DUT.core_clk) begin
        if (edges) $display("POWER edge %0.3f %b %b", $realtime, `TEST_POWER_DUT.scan_en, `TEST_POWER_DUT.rst_n);
    end

    // BIST enable of each macro, by the index of the memory map
    wire [10:0] bist_enable = {
        `TEST_POWER_DUT.\u_core/u_law_bank/g_macro[3].u_sram/g_512x64.u_macro .A_BIST_EN,
        `TEST_POWER_DUT.\u_core/u_law_bank/g_macro[2].u_sram/g_512x64.u_macro .A_BIST_EN,
        `TEST_POWER_DUT.\u_core/u_law_bank/g_macro[1].u_sram/g_512x64.u_macro .A_BIST_EN,
        `TEST_POWER_DUT.\u_core/u_law_bank/g_macro[0].u_sram/g_512x64.u_macro .A_BIST_EN,
        `TEST_POWER_DUT.\u_core/u_geometry/g_256x32.u_macro .A_BIST_EN,
        `TEST_POWER_DUT.\u_core/u_profile1/g_256x32.u_macro .A_BIST_EN,
        `TEST_POWER_DUT.\u_core/u_profile0/g_256x32.u_macro .A_BIST_EN,
        `TEST_POWER_DUT.\u_core/u_capture_bank/g_macro[3].u_sram/g_512x64.u_macro .A_BIST_EN,
        `TEST_POWER_DUT.\u_core/u_capture_bank/g_macro[2].u_sram/g_512x64.u_macro .A_BIST_EN,
        `TEST_POWER_DUT.\u_core/u_capture_bank/g_macro[1].u_sram/g_512x64.u_macro .A_BIST_EN,
        `TEST_POWER_DUT.\u_core/u_capture_bank/g_macro[0].u_sram/g_512x64.u_macro .A_BIST_EN
    };

    logic [10:0] bist_before = '0;

    always @(bist_enable) begin
        if (macros) begin
            for (int index = 0; index < 11; index++) begin
                if (bist_enable[index] !== bist_before[index]) begin
                    $display("POWER macro %0d %b %0.3f", index, bist_enable[index], $realtime);
                end
            end
        end
        bist_before = bist_enable;
    end

    final begin
        $display("POWER run_end %0.3f", $realtime);
    end

endmodule

bind `TEST_POWER_TOP test_power_window u_test_power_window ();
