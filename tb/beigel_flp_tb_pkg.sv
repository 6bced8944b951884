// ---------------------------------------------------------------------------
// beigel_flp_tb_pkg.sv   Testbench constants, case data and error log
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

package beigel_flp_tb_pkg;

    // -----------------------------------------------------------------------
    // Frame sizes
    // -----------------------------------------------------------------------
    localparam int ELEMENTS       = 64;
    localparam int SAMPLES        = 128;
    localparam int LAWS           = 128;
    localparam int FRAME_WORDS    = LAWS * ELEMENTS;
    localparam int ECHO_SAMPLES   = ELEMENTS * SAMPLES;
    localparam int GEOMETRY_WORDS = 256;
    localparam int MAX_CASES      = 2;

    // -----------------------------------------------------------------------
    // Register map
    // -----------------------------------------------------------------------
    localparam logic [8:0] REG_ID             = 9'h000;
    localparam logic [8:0] REG_CONTROL        = 9'h001;
    localparam logic [8:0] REG_STATUS         = 9'h002;
    localparam logic [8:0] REG_IRQ_ENABLE     = 9'h003;
    localparam logic [8:0] REG_VELOCITY_RATIO = 9'h004;
    localparam logic [8:0] REG_RANGE_SCALE    = 9'h005;
    localparam logic [8:0] REG_DELAY_SCALE    = 9'h006;
    localparam logic [8:0] REG_FRAME_COUNT    = 9'h007;
    localparam logic [8:0] REG_BIST_RESULT    = 9'h008;
    localparam logic [8:0] REG_CONFIG         = 9'h009;
    localparam logic [8:0] REG_SCRATCH        = 9'h00A;
    localparam logic [8:0] GEOMETRY_BASE      = 9'h100;

    localparam logic [31:0] ID_VALUE             = 32'hBE16_0001;
    localparam logic [31:0] VELOCITY_RATIO_RESET = 32'h0000_1000;
    localparam logic [31:0] RANGE_SCALE_RESET    = 32'h0000_3CA0;
    localparam logic [31:0] DELAY_SCALE_RESET    = 32'h0002_9072;

    localparam logic [31:0] CONTROL_RUN        = 32'h1;
    localparam logic [31:0] CONTROL_ABORT      = 32'h2;
    localparam logic [31:0] CONTROL_BIST_START = 32'h4;

    localparam int STATUS_BUSY         = 0;
    localparam int STATUS_FRAME_DONE   = 1;
    localparam int STATUS_TRIG_REFUSED = 2;
    localparam int STATUS_BIST_DONE    = 3;
    localparam int STATUS_BIST_REFUSED = 4;
    localparam int STATUS_BIST_RUNNING = 8;

    // -----------------------------------------------------------------------
    // Time base
    // -----------------------------------------------------------------------
    real    period_ns = 8.51;
    longint core_cycle = 0;

    // -----------------------------------------------------------------------
    // Error log
    // -----------------------------------------------------------------------
    int error_count    = 0;
    int printed_errors = 0;

    function automatic void fail(string message);
        error_count++;
        if (printed_errors < 40) begin
            printed_errors++;
            $display("ERROR %0.1f ns: %s", $realtime, message);
        end else if (printed_errors == 40) begin
            printed_errors++;
            $display("ERROR %0.1f ns: further errors counted but not printed", $realtime);
        end
    endfunction

    function automatic void note(string message);
        $display("NOTE  %0.1f ns: %s", $realtime, message);
    endfunction

    // -----------------------------------------------------------------------
    // Bound checks
    // -----------------------------------------------------------------------
    // The checkers in tests/assertions bind inside the design, so only the
    // project's own builds carry them. Each counts its instances and events
    // here, and the bench reads the counts.
    int     table_probes           = 0;
    int     table_meetings         = 0;
    int     write_probes           = 0;
    int     held_writes            = 0;
    int     gate_checkers          = 0;
    longint gate_edges_checked     = 0;
    int     reset_checkers         = 0;
    int     reset_domains          = 0;
    int     reset_releases_checked = 0;

    // -----------------------------------------------------------------------
    // Case data
    // -----------------------------------------------------------------------
    string       case_name      [MAX_CASES];
    logic [31:0] geometry       [MAX_CASES][GEOMETRY_WORDS];
    logic [11:0] echo           [MAX_CASES][ECHO_SAMPLES];
    logic [15:0] laws           [MAX_CASES][FRAME_WORDS];
    logic [31:0] velocity_ratio [MAX_CASES];
    logic [31:0] range_scale    [MAX_CASES];
    logic [31:0] delay_scale    [MAX_CASES];

    function automatic bit file_exists(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 0;
        end
        $fclose(handle);
        return 1;
    endfunction

    // A missing or short file leaves X in the array, so every word is checked
    // for X after the read.
    function automatic bit load_case(int index, string name);
        string       directory;
        logic [31:0] geometry_file [GEOMETRY_WORDS];
        logic [11:0] echo_file     [ECHO_SAMPLES];
        logic [15:0] laws_file     [FRAME_WORDS];
        logic [31:0] config_file   [3];
        bit          complete;

        directory = {"tests/cases/", name, "/"};
        complete  = 1;
        foreach (geometry_file[i]) geometry_file[i] = 'x;
        foreach (echo_file[i])     echo_file[i]     = 'x;
        foreach (laws_file[i])     laws_file[i]     = 'x;
        foreach (config_file[i])   config_file[i]   = 'x;

        if (!file_exists({directory, "geometry.hex"}) || !file_exists({directory, "echo.hex"})
            || !file_exists({directory, "laws.hex"}) || !file_exists({directory, "config.hex"})) begin
            fail($sformatf("case %s: input files missing in %s", name, directory));
            return 0;
        end

        $readmemh({directory, "geometry.hex"}, geometry_file);
        $readmemh({directory, "echo.hex"},     echo_file);
        $readmemh({directory, "laws.hex"},     laws_file);
        $readmemh({directory, "config.hex"},   config_file);

        foreach (geometry_file[i]) if ($isunknown(geometry_file[i])) complete = 0;
        foreach (echo_file[i])     if ($isunknown(echo_file[i]))     complete = 0;
        foreach (laws_file[i])     if ($isunknown(laws_file[i]))     complete = 0;
        foreach (config_file[i])   if ($isunknown(config_file[i]))   complete = 0;
        if (!complete) begin
            fail($sformatf("case %s: a file in %s is short or unreadable", name, directory));
            return 0;
        end

        case_name[index]      = name;
        velocity_ratio[index] = config_file[0];
        range_scale[index]    = config_file[1];
        delay_scale[index]    = config_file[2];
        foreach (geometry_file[i]) geometry[index][i] = geometry_file[i];
        foreach (echo_file[i])     echo[index][i]     = echo_file[i];
        foreach (laws_file[i])     laws[index][i]     = laws_file[i];
        note($sformatf("case %s loaded: velocity ratio %h, range scale %h, delay scale %h",
                       name, velocity_ratio[index], range_scale[index], delay_scale[index]));
        return 1;
    endfunction

endpackage
