// ---------------------------------------------------------------------------
// pattern_tb.sv   Stuck-at scan patterns applied at the chip pins
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module pattern_tb;

    localparam int  MAX_CHAINS   = 16;
    localparam real CYCLE_NS     = 50.0;
    localparam real DRIVE_NS     = 5.0;
    localparam real CLOCK_LOW_NS = 25.0;
    localparam real STROBE_NS    = 45.0;
    localparam int  SETUP_RESET  = 4;
    localparam int  SETUP_AFTER  = 2;
    localparam int  PRINT_LIMIT  = 40;

    // -----------------------------------------------------------------------
    // Board nets
    // -----------------------------------------------------------------------
    // Every input that a pattern file may name is a bit of pin_value, in the
    // order of INPUT_NAMES. core_clk, rst_n and scan_en belong to the
    // procedure and are never named there.
    localparam int INPUTS  = 20;
    localparam int OUTPUTS = 21;

    localparam string INPUT_NAMES [INPUTS] = '{
        "echo_data[0]", "echo_data[1]", "echo_data[2]", "echo_data[3]", "echo_data[4]", "echo_data[5]",
        "echo_data[6]", "echo_data[7]", "echo_data[8]", "echo_data[9]", "echo_data[10]", "echo_data[11]",
        "echo_valid", "echo_first", "trigger", "spi_cs_n", "spi_mosi", "echo_clk", "spi_clk", "test_mode"};
    localparam string OUTPUT_NAMES [OUTPUTS] = '{
        "law_data[0]", "law_data[1]", "law_data[2]", "law_data[3]", "law_data[4]", "law_data[5]",
        "law_data[6]", "law_data[7]", "law_data[8]", "law_data[9]", "law_data[10]", "law_data[11]",
        "law_data[12]", "law_data[13]", "law_data[14]", "law_data[15]",
        "law_valid", "spi_miso", "irq", "busy", "law_clk"};

    logic              core_clk = 1'b0;
    logic              rst_n    = 1'b0;
    logic              scan_en  = 1'b1;
    logic [INPUTS-1:0] pin_value;
    wire  [15:0]       law_data;
    wire               law_clk;
    wire               law_valid;
    wire               spi_miso;
    wire               irq;
    wire               busy;
    wire [OUTPUTS-1:0] out_value = {law_clk, busy, irq, spi_miso, law_valid, law_data};

    beigel_flp dut (
        .echo_clk   (pin_value[17]),
        .echo_data  (pin_value[11:0]),
        .echo_valid (pin_value[12]),
        .echo_first (pin_value[13]),
        .law_clk    (law_clk),
        .law_data   (law_data),
        .law_valid  (law_valid),
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .trigger    (pin_value[14]),
        .spi_clk    (pin_value[18]),
        .spi_cs_n   (pin_value[15]),
        .spi_mosi   (pin_value[16]),
        .spi_miso   (spi_miso),
        .test_mode  (pin_value[19]),
        .scan_en    (scan_en),
        .irq        (irq),
        .busy       (busy)
    );

    // -----------------------------------------------------------------------
    // Error log
    // -----------------------------------------------------------------------
    int errors  = 0;
    int printed = 0;

    function automatic void fail(string message);
        errors++;
        if (printed < PRINT_LIMIT) $display("ERROR %0.1f ns: %s", $realtime, message);
        else if (printed == PRINT_LIMIT) $display("ERROR %0.1f ns: further errors counted, not printed", $realtime);
        printed++;
    endfunction

    function automatic void note(string message);
        $display("NOTE  %s", message);
    endfunction

    // -----------------------------------------------------------------------
    // Pattern file reader
    // -----------------------------------------------------------------------
    // Items are read one line at a time into words. Text from '#' to the end
    // of a line is a comment.
    string file_name;
    int    file;
    int    line_number = 0;
    string words [$];
    bit    item_held   = 0;
    bit    file_bad    = 0;

    function automatic void file_error(string message);
        file_bad = 1;
        fail($sformatf("%s:%0d: %s", file_name, line_number, message));
    endfunction

    function automatic void split(string text);
        int start = -1;
        words.delete();
        for (int index = 0; index <= text.len(); index++) begin
            byte character = index < text.len() ? text.getc(index) : " ";
            if (character == "#") begin
                if (start >= 0) words.push_back(text.substr(start, index - 1));
                return;
            end
            if (character == " " || character == 8'd9 || character == 8'd10 || character == 8'd13) begin
                if (start >= 0) words.push_back(text.substr(start, index - 1));
                start = -1;
            end else if (start < 0) begin
                start = index;
            end
        end
    endfunction

    // Fills words with the next item; 0 at the end of the file
    function automatic bit read_item();
        string text;
        if (item_held) begin
            item_held = 0;
            return 1;
        end
        while (!$feof(file)) begin
            text = "";
            if ($fgets(text, file) == 0) break;
            line_number++;
            split(text);
            if (words.size() > 0) return 1;
        end
        words.delete();
        return 0;
    endfunction

    function automatic bit valid_bits(string bits, string allowed);
        for (int index = 0; index < bits.len(); index++) begin
            bit found = 0;
            for (int option = 0; option < allowed.len(); option++) begin
                if (bits.getc(index) == allowed.getc(option)) found = 1;
            end
            if (!found) return 0;
        end
        return 1;
    endfunction

    function automatic int input_code(string name);
        for (int code = 0; code < INPUTS; code++) if (INPUT_NAMES[code] == name) return code;
        return -1;
    endfunction

    function automatic int output_code(string name);
        for (int code = 0; code < OUTPUTS; code++) if (OUTPUT_NAMES[code] == name) return code;
        return -1;
    endfunction

    // -----------------------------------------------------------------------
    // Header
    // -----------------------------------------------------------------------
    int    shift_cycles  = 0;
    int    chains        = 0;
    int    pattern_total = -1;
    int    chain_length [MAX_CHAINS];
    int    scan_in_code [MAX_CHAINS];
    int    scan_out_code [MAX_CHAINS];
    int    input_codes [$];
    int    output_codes [$];
    int    constant_codes [$];
    logic  constant_values [$];

    function automatic void read_header();
        bit seen_format = 0;
        for (int chain = 0; chain < MAX_CHAINS; chain++) chain_length[chain] = 0;
        while (pattern_total < 0) begin
            if (!read_item()) begin
                file_error("header ends before its patterns line");
                return;
            end
            case (words[0])
                "format": begin
                    if (words.size() != 3 || words[1] != "beigel-stuck-at" || words[2] != "1") begin
                        file_error("format beigel-stuck-at 1 expected");
                    end
                    seen_format = 1;
                end
                "shift_cycles": begin
                    if (words.size() != 2) file_error("shift_cycles takes one number");
                    else shift_cycles = words[1].atoi();
                end
                "chain": begin
                    int chain;
                    if (words.size() != 8 || words[2] != "length" || words[4] != "in" || words[6] != "out") begin
                        file_error("chain N length L in PIN out PIN expected");
                        continue;
                    end
                    chain = words[1].atoi();
                    if (chain < 0 || chain >= MAX_CHAINS || words[1] != $sformatf("%0d", chain)) begin
                        file_error($sformatf("chain number %s", words[1]));
                        continue;
                    end
                    chain_length[chain]  = words[3].atoi();
                    scan_in_code[chain]  = input_code(words[5]);
                    scan_out_code[chain] = output_code(words[7]);
                    if (scan_in_code[chain] < 0) file_error($sformatf("unknown scan input %s", words[5]));
                    if (scan_out_code[chain] < 0) file_error($sformatf("unknown scan output %s", words[7]));
                    if (chain >= chains) chains = chain + 1;
                end
                "constant": begin
                    int code;
                    code = words.size() == 3 ? input_code(words[1]) : -1;
                    if (code < 0 || (words[2] != "0" && words[2] != "1")) begin
                        file_error("constant PIN 0|1 expected");
                        continue;
                    end
                    constant_codes.push_back(code);
                    constant_values.push_back(words[2] == "1");
                end
                "inputs": begin
                    for (int index = 1; index < words.size(); index++) begin
                        int code = input_code(words[index]);
                        if (code < 0) file_error($sformatf("unknown input %s", words[index]));
                        input_codes.push_back(code);
                    end
                end
                "outputs": begin
                    for (int index = 1; index < words.size(); index++) begin
                        int code = output_code(words[index]);
                        if (code < 0) file_error($sformatf("unknown output %s", words[index]));
                        output_codes.push_back(code);
                    end
                end
                "patterns": begin
                    if (words.size() != 2) file_error("patterns takes one number");
                    else pattern_total = words[1].atoi();
                    if (pattern_total < 0) pattern_total = 0;
                end
                default: file_error($sformatf("unexpected header item %s", words[0]));
            endcase
        end
        if (!seen_format) file_error("no format line");
        if (shift_cycles <= 0) file_error("no shift_cycles");
        if (chains == 0) file_error("no chain");
        if (input_codes.size() == 0 || output_codes.size() == 0) file_error("no inputs or outputs line");
        for (int chain = 0; chain < chains; chain++) begin
            if (chain_length[chain] <= 0 || chain_length[chain] > shift_cycles) begin
                file_error($sformatf("chain %0d length %0d with %0d shift cycles", chain, chain_length[chain],
                                     shift_cycles));
            end
        end
    endfunction

    // -----------------------------------------------------------------------
    // Chain list
    // -----------------------------------------------------------------------
    // +chains=FILE, the scan stage's list, names the flop of each mismatch.
    // Lockup latches hold a place in the list but not in the pattern.
    string flop_name [MAX_CHAINS][$];

    function automatic void read_chains(string path);
        int    list;
        string text;
        list = $fopen(path, "r");
        if (list == 0) begin
            fail($sformatf("cannot open %s", path));
            return;
        end
        while (!$feof(list)) begin
            string name;
            int    chain;
            text = "";
            if ($fgets(text, list) == 0) break;
            split(text);
            if (words.size() != 5 || words[2] != "flop") continue;
            chain = words[0].atoi();
            if (chain < 0 || chain >= MAX_CHAINS) continue;
            name = "";
            for (int index = 0; index < words[3].len(); index++) begin
                if (words[3].getc(index) != "\\") name = {name, string'(words[3].getc(index))};
            end
            flop_name[chain].push_back(name);
        end
        $fclose(list);
        for (int chain = 0; chain < chains; chain++) begin
            if (flop_name[chain].size() != chain_length[chain]) begin
                fail($sformatf("%s lists %0d flops on chain %0d, the pattern file %0d", path, flop_name[chain].size(),
                               chain, chain_length[chain]));
            end
        end
    endfunction

    function automatic string flop_at(int chain, int position);
        if (position < 0 || position >= flop_name[chain].size()) return "";
        return {" ", flop_name[chain][position]};
    endfunction

    // -----------------------------------------------------------------------
    // Pattern blocks
    // -----------------------------------------------------------------------
    int    block_index;
    string block_kind;
    string block_load [MAX_CHAINS];
    string block_force;
    string block_measure;
    string block_unload [MAX_CHAINS];

    function automatic bit read_pattern(int index);
        bit seen_load [MAX_CHAINS];
        bit seen_unload [MAX_CHAINS];
        bit seen_force   = 0;
        bit seen_measure = 0;

        if (!read_item()) begin
            file_error($sformatf("pattern %0d missing, the file ends", index));
            return 0;
        end
        if (words.size() != 3 || words[0] != "pattern"
                || (words[2] != "capture" && words[2] != "reset" && words[2] != "chain")) begin
            file_error("pattern N capture|reset|chain expected");
            return 0;
        end
        block_index = words[1].atoi();
        block_kind  = words[2];
        if (block_index != index) file_error($sformatf("pattern %0d found where %0d is due", block_index, index));
        for (int chain = 0; chain < chains; chain++) begin
            seen_load[chain]   = 0;
            seen_unload[chain] = 0;
        end

        while (read_item()) begin
            int chain;
            if (words[0] == "pattern") begin
                item_held = 1;
                break;
            end
            case (words[0])
                "load", "unload": begin
                    chain = words.size() == 3 ? words[1].atoi() : -1;
                    if (chain < 0 || chain >= chains || words[1] != $sformatf("%0d", chain)) begin
                        file_error($sformatf("%s CHAIN BITS expected", words[0]));
                        continue;
                    end
                    if (words[2].len() != shift_cycles) begin
                        file_error($sformatf("%s %0d has %0d characters, not %0d", words[0], chain, words[2].len(),
                                             shift_cycles));
                        continue;
                    end
                    if (words[0] == "load") begin
                        if (!valid_bits(words[2], "01")) file_error($sformatf("load %0d holds other than 0 and 1", chain));
                        block_load[chain] = words[2];
                        seen_load[chain]  = 1;
                    end else begin
                        if (!valid_bits(words[2], "01X")) begin
                            file_error($sformatf("unload %0d holds other than 0, 1 and X", chain));
                        end
                        for (int position = chain_length[chain]; position < shift_cycles; position++) begin
                            if (words[2].getc(position) != "X") begin
                                file_error($sformatf("unload %0d character %0d lies past the chain and is not X", chain,
                                                     position));
                                break;
                            end
                        end
                        block_unload[chain] = words[2];
                        seen_unload[chain]  = 1;
                    end
                end
                "force": begin
                    if (words.size() != 2 || words[1].len() != input_codes.size() || !valid_bits(words[1], "01")) begin
                        file_error($sformatf("force takes %0d characters 0 or 1", input_codes.size()));
                        continue;
                    end
                    block_force = words[1];
                    seen_force  = 1;
                end
                "measure": begin
                    if (words.size() != 2 || words[1].len() != output_codes.size() || !valid_bits(words[1], "01X")) begin
                        file_error($sformatf("measure takes %0d characters 0, 1 or X", output_codes.size()));
                        continue;
                    end
                    block_measure = words[1];
                    seen_measure  = 1;
                end
                default: file_error($sformatf("unexpected item %s in pattern %0d", words[0], index));
            endcase
        end

        for (int chain = 0; chain < chains; chain++) begin
            if (!seen_load[chain]) file_error($sformatf("pattern %0d has no load %0d", index, chain));
            if (!seen_unload[chain]) file_error($sformatf("pattern %0d has no unload %0d", index, chain));
        end
        if (!seen_force) file_error($sformatf("pattern %0d has no force line", index));
        if (block_kind != "capture" && seen_measure) begin
            file_error($sformatf("%s pattern %0d has a measure line", block_kind, index));
        end
        if (block_kind == "capture" && !seen_measure) file_error($sformatf("capture pattern %0d has no measure line", index));
        return !file_bad;
    endfunction

    // -----------------------------------------------------------------------
    // Pattern selection
    // -----------------------------------------------------------------------
    // +first=N and +count=N give a range, +list=A,B,... single patterns.
    // Every selected pattern is loaded after the unload of the one before
    // it in the run, so a run may start anywhere in the set.
    int first_pattern = 0;
    int pattern_count = -1;
    int pattern_list [$];

    function automatic void read_list(string text);
        int value  = 0;
        bit digits = 0;
        for (int index = 0; index <= text.len(); index++) begin
            byte character = index < text.len() ? text.getc(index) : ",";
            if (character >= "0" && character <= "9") begin
                value  = value * 10 + (character - "0");
                digits = 1;
            end else if (character == "," && digits) begin
                pattern_list.push_back(value);
                value  = 0;
                digits = 0;
            end else begin
                fail($sformatf("+list=%s is not a list of pattern numbers", text));
                return;
            end
        end
        pattern_list.sort();
    endfunction

    function automatic bit selected(int index);
        if (pattern_list.size() > 0) begin
            foreach (pattern_list[entry]) if (pattern_list[entry] == index) return 1;
            return 0;
        end
        return index >= first_pattern && (pattern_count < 0 || index < first_pattern + pattern_count);
    endfunction

    function automatic int last_selected();
        if (pattern_list.size() > 0) return pattern_list[$];
        if (pattern_count < 0) return pattern_total - 1;
        return first_pattern + pattern_count - 1;
    endfunction

    // -----------------------------------------------------------------------
    // Tester cycle
    // -----------------------------------------------------------------------
    longint cycles = 0;

    task automatic cycle_begin(input bit pulse);
        cycles++;
        if (pulse) core_clk = 1'b1;
        #(DRIVE_NS);
    endtask

    task automatic cycle_strobe();
        #(CLOCK_LOW_NS - DRIVE_NS);
        core_clk = 1'b0;
        #(STROBE_NS - CLOCK_LOW_NS);
    endtask

    task automatic cycle_end();
        #(CYCLE_NS - STROBE_NS);
    endtask

    function automatic void drive(int code, byte character);
        pin_value[code] = character == "1";
    endfunction

    // -----------------------------------------------------------------------
    // Comparison
    // -----------------------------------------------------------------------
    // An expected 0 or 1 is compared exactly, so an unknown output counts
    // as a mismatch. X is never compared.
    longint chain_compared [MAX_CHAINS];
    longint chain_mismatches [MAX_CHAINS];
    longint output_compared     = 0;
    longint output_mismatches   = 0;
    longint pattern_compared    = 0;
    longint pattern_mismatches  = 0;
    int     patterns_run        = 0;
    int     patterns_failing    = 0;
    int     unload_index        = -1;
    string  unload_kind;
    string  unload_bits [MAX_CHAINS];

    function automatic bit expected_value(byte character, output logic value);
        value = character == "1" ? 1'b1 : 1'b0;
        return character == "0" || character == "1";
    endfunction

    function automatic void compare_unload(int cycle);
        for (int chain = 0; chain < chains; chain++) begin
            logic expected;
            logic seen;
            if (!expected_value(unload_bits[chain].getc(cycle), expected)) continue;
            seen = out_value[scan_out_code[chain]];
            chain_compared[chain]++;
            pattern_compared++;
            if (seen !== expected) begin
                chain_mismatches[chain]++;
                pattern_mismatches++;
                fail($sformatf("pattern %0d chain %0d unload bit %0d (position %0d%s): %s is %b, expected %b",
                               unload_index, chain, cycle, chain_length[chain] - 1 - cycle,
                               flop_at(chain, chain_length[chain] - 1 - cycle), OUTPUT_NAMES[scan_out_code[chain]],
                               seen, expected));
            end
        end
    endfunction

    function automatic void compare_measure(int index);
        for (int entry = 0; entry < output_codes.size(); entry++) begin
            logic expected;
            logic seen;
            if (!expected_value(block_measure.getc(entry), expected)) continue;
            seen = out_value[output_codes[entry]];
            output_compared++;
            pattern_compared++;
            if (seen !== expected) begin
                output_mismatches++;
                pattern_mismatches++;
                fail($sformatf("pattern %0d measure: %s is %b, expected %b", index, OUTPUT_NAMES[output_codes[entry]],
                               seen, expected));
            end
        end
    endfunction

    // The measure of a pattern and its unload, which the next load strobes,
    // are counted together.
    function automatic void close_pattern();
        if (unload_index < 0) return;
        note($sformatf("pattern %0d %s: %0d bits compared, %0d mismatches", unload_index,
                       unload_kind, pattern_compared, pattern_mismatches));
        patterns_run++;
        if (pattern_mismatches > 0) patterns_failing++;
        pattern_compared   = 0;
        pattern_mismatches = 0;
    endfunction

    // -----------------------------------------------------------------------
    // Procedure
    // -----------------------------------------------------------------------
    // rst_n is low and the clock stopped while the netlist settles from
    // unknown, so that no timing check sees the start-up transitions.
    real settle_ns = 200.0;

    task automatic set_up();
        pin_value = '0;
        pin_value[input_code("spi_cs_n")] = 1'b1;
        foreach (constant_codes[entry]) pin_value[constant_codes[entry]] = constant_values[entry];
        #(settle_ns);
        repeat (SETUP_RESET) begin
            cycle_begin(1);
            cycle_strobe();
            cycle_end();
        end
        cycle_begin(1);
        rst_n = 1'b1;
        cycle_strobe();
        cycle_end();
        repeat (SETUP_AFTER - 1) begin
            cycle_begin(1);
            cycle_strobe();
            cycle_end();
        end
    endtask

    // Cycle 0 of a load carries the capture edge of the pattern before,
    // and no edge at the start of the run or after a reset or chain
    // pattern.
    task automatic shift(input bit loading);
        bit first_edge = unload_index >= 0 && unload_kind == "capture";
        for (int cycle = 0; cycle < shift_cycles; cycle++) begin
            cycle_begin(cycle > 0 || first_edge);
            if (cycle == 0) begin
                scan_en = 1'b1;
                rst_n   = 1'b1;
            end
            for (int chain = 0; chain < chains; chain++) begin
                drive(scan_in_code[chain], loading ? block_load[chain].getc(cycle) : "0");
            end
            cycle_strobe();
            if (unload_index >= 0) compare_unload(cycle);
            cycle_end();
        end
        close_pattern();
    endtask

    // The flush test (kind chain) keeps scan_en high through its last cycle
    // and captures nothing. Its unload fits only a next load that starts
    // without an edge.
    task automatic apply_pattern();
        shift(1);
        cycle_begin(1);
        foreach (input_codes[entry]) drive(input_codes[entry], block_force.getc(entry));
        if (block_kind == "reset") rst_n = 1'b0;
        if (block_kind == "capture") scan_en = 1'b0;
        cycle_strobe();
        if (block_kind == "capture") compare_measure(block_index);
        cycle_end();
        unload_index = block_index;
        unload_kind  = block_kind;
        for (int chain = 0; chain < chains; chain++) unload_bits[chain] = block_unload[chain];
    endtask

    // -----------------------------------------------------------------------
    // Run
    // -----------------------------------------------------------------------
    string list_text;
    string chains_name;

    initial begin
        int     last;
        longint compared;
        longint mismatches;

        for (int chain = 0; chain < MAX_CHAINS; chain++) begin
            chain_compared[chain]   = 0;
            chain_mismatches[chain] = 0;
        end
        void'($value$plusargs("first=%d", first_pattern));
        void'($value$plusargs("count=%d", pattern_count));
        void'($value$plusargs("settle_ns=%f", settle_ns));
        if ($value$plusargs("list=%s", list_text)) read_list(list_text);
        if (!$value$plusargs("patterns=%s", file_name)) begin
            fail("no pattern file, give +patterns=FILE");
            finish_bench();
        end
        file = $fopen(file_name, "r");
        if (file == 0) begin
            fail($sformatf("cannot open %s", file_name));
            finish_bench();
        end

        read_header();
        if (file_bad) finish_bench();
        if ($value$plusargs("chains=%s", chains_name)) read_chains(chains_name);
        last = last_selected();
        note($sformatf("%s: %0d patterns, %0d chains, %0d shift cycles, %0d inputs, %0d outputs", file_name,
                       pattern_total, chains, shift_cycles, input_codes.size(), output_codes.size()));
        if (last >= pattern_total || first_pattern < 0 || pattern_count == 0) begin
            fail($sformatf("selection up to pattern %0d lies outside the %0d patterns", last, pattern_total));
            finish_bench();
        end

        set_up();
        for (int index = 0; index <= last; index++) begin
            if (!read_pattern(index)) finish_bench();
            if (selected(index)) apply_pattern();
        end
        if (last == pattern_total - 1 && read_item()) file_error("items after the last pattern");
        shift(0);

        compared   = 0;
        mismatches = 0;
        for (int chain = 0; chain < chains; chain++) begin
            note($sformatf("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, chain_length[chain],
                           chain_compared[chain], chain_mismatches[chain]));
            compared   += chain_compared[chain];
            mismatches += chain_mismatches[chain];
        end
        note($sformatf("outputs: %0d bits compared, %0d mismatches", output_compared, output_mismatches));
        compared   += output_compared;
        mismatches += output_mismatches;
        note($sformatf("%0d patterns run, %0d failing; %0d bits compared, %0d mismatches; %0d tester cycles",
                       patterns_run, patterns_failing, compared, mismatches, cycles));
        if (compared == 0) fail("no bit compared");
        finish_bench();
    end

    task automatic finish_bench();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $error("BENCH FAIL");
        end
        $finish;
    endtask

endmodule
