// ---------------------------------------------------------------------------
// echo_source.sv   Receive front end sending gated element windows
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module echo_source
    import beigel_flp_tb_pkg::*;
(
    input  logic        echo_clk,
    output logic [11:0] echo_data,
    output logic        echo_valid,
    output logic        echo_first
);

    int element_now = -1;
    int sample_now  = -1;
    bit sending     = 0;

    initial begin
        echo_data  = '0;
        echo_valid = 1'b0;
        echo_first = 1'b0;
    end

    // Data between windows is random, so a design that packs while
    // echo_valid is low fails the law compare.
    task automatic idle(input int cycles);
        for (int i = 0; i < cycles; i++) begin
            @(negedge echo_clk);
            echo_valid = 1'b0;
            echo_first = 1'b0;
            echo_data  = 12'($urandom);
        end
    endtask

    // The gaps between windows come from the bench's own generator and not
    // from $urandom, so every simulator and every random start of a netlist
    // sees the same frame timing.
    int unsigned gap_state = 32'h2545_F491;

    function automatic int next_gap();
        gap_state = gap_state * 32'd1664525 + 32'd1013904223;
        return 3 + int'((gap_state >> 16) % 14);
    endfunction

    // -----------------------------------------------------------------------
    // Element windows
    // -----------------------------------------------------------------------
    // Inputs change on the falling edge of echo_clk, half a period from the
    // sampling edge. A window follows gap idle cycles.
    task automatic window(input int case_index, input int element, input bit with_first, input int gap);
        idle(gap);
        element_now = element;
        for (int sample = 0; sample < SAMPLES; sample++) begin
            @(negedge echo_clk);
            sample_now = sample;
            echo_valid = 1'b1;
            echo_first = with_first && sample == 0;
            echo_data  = echo[case_index][element * SAMPLES + sample];
        end
    endtask

    task automatic finish_windows();
        idle(1);
        element_now = -1;
        sample_now  = -1;
        sending     = 0;
    endtask

    // Without with_first the windows carry no echo_first, as the front end
    // sends them for a firing that the chip did not ask for.
    task automatic send_frame(input int case_index, input bit with_first, input int first_element = 0);
        sending = 1;
        for (int element = first_element; element < ELEMENTS; element++) begin
            window(case_index, element, with_first && element == 0, (element == first_element) ? 2 : next_gap());
        end
        finish_windows();
    endtask

    // Element 0 alone, with echo_first
    task automatic send_single_window(input int case_index, input int gap);
        sending = 1;
        window(case_index, 0, 1, gap);
        finish_windows();
    endtask

endmodule
