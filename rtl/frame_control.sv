// ---------------------------------------------------------------------------
// frame_control.sv   Trigger acceptance, profile banks and frame sequencing
// ---------------------------------------------------------------------------
module frame_control (
    input  logic        clk,
    input  logic        rst_n,

    // host side
    input  logic        trigger,
    input  logic        run,
    input  logic        abort_request,
    input  logic        bist_request,
    output logic        busy,
    output logic        pipeline_abort,

    // frame_front
    output logic        front_start,
    output logic        front_bank,
    input  logic        front_busy,
    input  logic        front_done,

    // fermat_search
    output logic        search_start,
    output logic        search_bank,
    input  logic        search_busy,
    input  logic        search_done,

    // law_readout
    output logic        readout_start,
    input  logic        readout_busy,
    input  logic        readout_done,

    // mbist
    output logic        bist_start,
    input  logic        bist_busy,
    input  logic        bist_done,
    output logic        bist_running,

    // status events
    output logic        frame_done,
    output logic        trig_refused,
    output logic        bist_refused,
    output logic [15:0] frame_count
);

    typedef enum logic [1:0] {
        BANK_FREE   = 2'd0,
        BANK_FILL   = 2'd1,
        BANK_READY  = 2'd2,
        BANK_SEARCH = 2'd3
    } bank_state_t;

    // -----------------------------------------------------------------------
    // Trigger edge
    // -----------------------------------------------------------------------

    logic trigger_sync;
    logic trigger_last;
    logic trigger_rise;

    // Reset to one so that a trigger held high through reset is no edge.
    sync_2ff #(.RESET_VALUE(1'b1)) u_trigger_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (trigger),
        .q    (trigger_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_last <= 1'b1;
        end else begin
            trigger_last <= trigger_sync;
        end
    end

    assign trigger_rise = trigger_sync && !trigger_last;

    // -----------------------------------------------------------------------
    // Pipeline state
    // -----------------------------------------------------------------------

    bank_state_t bank_state [2];
    logic        fill_pointer;
    logic        search_pointer;
    logic        front_active;
    logic        search_active;
    logic        readout_active;
    logic        frame_waiting;
    logic        bist_active;

    logic        front_idle;
    logic        search_idle;
    logic        readout_idle;
    logic        pipeline_idle;
    logic        abort_window;
    logic        accept;
    logic        launch_search;
    logic        launch_readout;
    logic        grant_bist;

    assign front_idle    = !front_active && !front_busy;
    assign search_idle   = !search_active && !search_busy;
    assign readout_idle  = !readout_active && !readout_busy;
    assign pipeline_idle = front_idle && search_idle && readout_idle && !frame_waiting
                           && (bank_state[0] == BANK_FREE) && (bank_state[1] == BANK_FREE);
    assign bist_running  = bist_active || bist_busy;

    // No unit is started in the cycle of the abort request or of the abort
    // pulse, so a start pulse never meets an abort pulse.
    assign abort_window  = abort_request || pipeline_abort;

    // busy is computed one cycle ahead from the same state, so a trigger is
    // accepted exactly when busy is low.
    assign accept         = trigger_rise && !busy && !abort_request;
    assign launch_search  = (bank_state[search_pointer] == BANK_READY) && search_idle
                            && !frame_waiting && !abort_window;
    assign launch_readout = frame_waiting && readout_idle && !abort_window;
    assign grant_bist     = bist_request && pipeline_idle && !accept && !bist_running
                            && !abort_window;

    // -----------------------------------------------------------------------
    // Profile banks
    // -----------------------------------------------------------------------

    bank_state_t bank_next [2];

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            bank_next[b] = bank_state[b];
            if (pipeline_abort) begin
                bank_next[b] = BANK_FREE;
            end else if (accept && (fill_pointer == 1'(b))) begin
                bank_next[b] = BANK_FILL;
            end else if (front_done && front_active && (front_bank == 1'(b))) begin
                bank_next[b] = BANK_READY;
            end else if (launch_search && (search_pointer == 1'(b))) begin
                bank_next[b] = BANK_SEARCH;
            end else if (search_done && search_active && (search_bank == 1'(b))) begin
                bank_next[b] = BANK_FREE;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_state[0] <= BANK_FREE;
            bank_state[1] <= BANK_FREE;
        end else begin
            bank_state[0] <= bank_next[0];
            bank_state[1] <= bank_next[1];
        end
    end

    // Banks are filled and searched in turn
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_pointer   <= 1'b0;
            search_pointer <= 1'b0;
        end else if (pipeline_abort) begin
            fill_pointer   <= 1'b0;
            search_pointer <= 1'b0;
        end else begin
            if (accept) begin
                fill_pointer <= !fill_pointer;
            end
            if (launch_search) begin
                search_pointer <= !search_pointer;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Unit starts
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_start   <= 1'b0;
            search_start  <= 1'b0;
            readout_start <= 1'b0;
            bist_start    <= 1'b0;
        end else begin
            front_start   <= accept;
            search_start  <= launch_search;
            readout_start <= launch_readout;
            bist_start    <= grant_bist;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_bank  <= 1'b0;
            search_bank <= 1'b0;
        end else begin
            if (accept) begin
                front_bank <= fill_pointer;
            end
            if (launch_search) begin
                search_bank <= search_pointer;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Unit activity
    // -----------------------------------------------------------------------

    logic front_active_next;
    logic search_active_next;
    logic readout_active_next;
    logic frame_waiting_next;
    logic bist_active_next;

    always_comb begin
        front_active_next   = front_active;
        search_active_next  = search_active;
        readout_active_next = readout_active;
        frame_waiting_next  = frame_waiting;
        if (pipeline_abort) begin
            front_active_next   = 1'b0;
            search_active_next  = 1'b0;
            readout_active_next = 1'b0;
            frame_waiting_next  = 1'b0;
        end else begin
            if (accept) begin
                front_active_next = 1'b1;
            end else if (front_done) begin
                front_active_next = 1'b0;
            end
            if (launch_search) begin
                search_active_next = 1'b1;
            end else if (search_done) begin
                search_active_next = 1'b0;
            end
            if (launch_readout) begin
                readout_active_next = 1'b1;
            end else if (readout_done) begin
                readout_active_next = 1'b0;
            end
            if (search_done && search_active) begin
                frame_waiting_next = 1'b1;
            end else if (launch_readout) begin
                frame_waiting_next = 1'b0;
            end
        end
    end

    // BIST has no abort and runs to its done.
    always_comb begin
        bist_active_next = bist_active;
        if (grant_bist) begin
            bist_active_next = 1'b1;
        end else if (bist_done) begin
            bist_active_next = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_active   <= 1'b0;
            search_active  <= 1'b0;
            readout_active <= 1'b0;
            frame_waiting  <= 1'b0;
            bist_active    <= 1'b0;
        end else begin
            front_active   <= front_active_next;
            search_active  <= search_active_next;
            readout_active <= readout_active_next;
            frame_waiting  <= frame_waiting_next;
            bist_active    <= bist_active_next;
        end
    end

    // -----------------------------------------------------------------------
    // Busy and abort
    // -----------------------------------------------------------------------

    logic fill_pointer_next;
    logic fill_bank_free_next;

    assign fill_pointer_next   = pipeline_abort ? 1'b0 : (fill_pointer ^ accept);
    assign fill_bank_free_next = (bank_next[fill_pointer_next] == BANK_FREE);

    // High from reset until RUN is written and the pipeline can take a frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b1;
        end else begin
            busy <= !(run && !bist_active_next && !bist_busy && !abort_request
                      && !front_active_next && !front_busy && fill_bank_free_next);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipeline_abort <= 1'b0;
        end else begin
            pipeline_abort <= abort_request;
        end
    end

    // -----------------------------------------------------------------------
    // Status events and frame count
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_done   <= 1'b0;
            trig_refused <= 1'b0;
            bist_refused <= 1'b0;
        end else begin
            frame_done   <= readout_done && readout_active;
            trig_refused <= trigger_rise && !accept;
            bist_refused <= bist_request && !grant_bist;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= '0;
        end else if (readout_done && readout_active) begin
            frame_count <= frame_count + 16'd1;
        end
    end

endmodule
