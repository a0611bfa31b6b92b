// Registers, slot tables and the hold/run control. Ring accesses arrive one
// at a time on reg_req and are answered on reg_done two cycles later, four
// cycles later for a level table or map read, and eight cycles later for a
// run request that checks the committed shadow. A shadow committed in run is
// checked at the next frame start and copied to the active table at the edge
// that registers the frame's first pair at t8.
module bps_regs #(
    parameter CANDIDATES = 2
) (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          test_mode,

    input  wire          reg_req,
    input  wire          reg_write,
    input  wire [15:0]   reg_addr,
    input  wire [15:0]   reg_wdata,
    output reg           reg_done,
    output reg  [1:0]    reg_status,
    output reg  [15:0]   reg_rdata,

    output reg           mode_run,
    output reg           hold_pending,
    output reg           mem_host,
    output reg  [10:0]   frame_lines,

    input  wire          t0_valid,
    input  wire          t0_sof,
    input  wire          input_stopped,
    input  wire          framing_error,
    input  wire          flight_empty,
    input  wire          backend_empty,

    output wire [511:0]  bp_threshold,
    output wire [255:0]  bp_level,
    output wire [1023:0] weights,

    output reg           tbl_req,
    output reg           tbl_write,
    output reg           tbl_map,
    output reg  [7:0]    tbl_addr,
    output reg           tbl_half,
    output reg  [15:0]   tbl_wdata,
    input  wire [31:0]   tbl_rdata
);

    localparam STATUS_OK = 2'd1;
    localparam STATUS_BUSY = 2'd2;
    localparam STATUS_ERROR = 2'd3;

    localparam BLOCK_ID = 16'h4250;

    // Address decode
    wire misc_page = (reg_addr[15:4] == 12'h000);
    wire threshold_page = (reg_addr[15:5] == 11'h008);
    wire level_page = (reg_addr[15:5] == 11'h009);
    wire shadow_page = (reg_addr[15:7] == 9'h004);
    wire active_page = (reg_addr[15:7] == 9'h006);
    wire field_valid = (reg_addr[2:0] < 3'd5);
    wire level_table_page = (reg_addr[15:9] == 7'h08);
    wire map_page = (reg_addr[15:9] == 7'h10);
    wire table_page = level_table_page | map_page;

    wire id_reg = misc_page & (reg_addr[3:0] == 4'h0);
    wire control_reg = misc_page & (reg_addr[3:0] == 4'h1);
    wire status_reg = misc_page & (reg_addr[3:0] == 4'h2);
    wire clear_reg = misc_page & (reg_addr[3:0] == 4'h3);
    wire commit_reg = misc_page & (reg_addr[3:0] == 4'h4);
    wire period_lo_reg = misc_page & (reg_addr[3:0] == 4'h8);
    wire period_hi_reg = misc_page & (reg_addr[3:0] == 4'h9);
    wire lines_reg = misc_page & (reg_addr[3:0] == 4'hA);
    wire load0_reg = misc_page & (reg_addr[3:0] == 4'hC);
    wire reset0_reg = misc_page & (reg_addr[3:0] == 4'hD);
    wire load1_reg = misc_page & (reg_addr[3:0] == 4'hE);
    wire reset1_reg = misc_page & (reg_addr[3:0] == 4'hF);
    wire timing_reg = period_lo_reg | period_hi_reg | load0_reg | reset0_reg | load1_reg | reset1_reg;

    wire readable = id_reg | control_reg | status_reg | clear_reg | commit_reg | timing_reg | lines_reg |
                    threshold_page | level_page | ((shadow_page | active_page) & field_valid) | table_page;
    wire writable = control_reg | clear_reg | commit_reg | timing_reg | lines_reg |
                    threshold_page | level_page | (shadow_page & field_valid) | table_page;

    // Access rules
    reg committed;
    reg active_valid;
    reg check_failed;
    reg framing_failed;

    wire hold_only = lines_reg | threshold_page | level_page | table_page;
    wire commit_locked = timing_reg | shadow_page | (commit_reg & reg_wdata[0]);
    wire run_write = control_reg & reg_wdata[0];

    reg [1:0] access_status;

    always @(*) begin
        access_status = STATUS_OK;
        if (reg_write) begin
            if (~writable)
                access_status = STATUS_ERROR;
            else if (hold_only & ~mem_host)
                access_status = STATUS_ERROR;
            else if (commit_locked & committed)
                access_status = STATUS_BUSY;
            else if (run_write & hold_pending)
                access_status = STATUS_BUSY;
            else if (run_write & mem_host & ~active_valid)
                access_status = STATUS_ERROR;
        end else if (~readable | (table_page & ~mem_host)) begin
            access_status = STATUS_ERROR;
        end
    end

    // Actions
    // These decode the request directly rather than through access_status,
    // to keep the enables of the registers and clock gates short.
    wire write_strobe = reg_req & reg_write;
    wire timing_write = write_strobe & ~committed;
    wire table_access = reg_req & table_page & mem_host;
    wire table_read = table_access & ~reg_write;
    wire run_check = write_strobe & run_write & mem_host & committed;
    wire run_now = write_strobe & run_write & mem_host & ~committed & active_valid;
    wire hold_now = write_strobe & control_reg & ~reg_wdata[0] & mode_run & ~hold_pending;
    wire commit_now = write_strobe & commit_reg & reg_wdata[0] & ~committed;
    wire clear_now = write_strobe & clear_reg;

    // Schedule check
    reg  check_busy;
    reg  check_run;
    wire check_done;
    wire check_pass;

    wire frame_check = t0_valid & t0_sof & committed & ~check_busy;
    wire check_start = frame_check | run_check;
    wire load_active = check_done & check_pass;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            check_busy <= 1'b0;
            check_run <= 1'b0;
        end else if (check_start) begin
            check_busy <= 1'b1;
            check_run <= run_check;
        end else if (check_done) begin
            check_busy <= 1'b0;
            check_run <= 1'b0;
        end
    end

    // Hold and run
    wire drained = hold_pending & input_stopped & flight_empty & backend_empty;
    wire enter_run = run_now | (check_done & check_run & check_pass);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            mode_run <= 1'b0;
            hold_pending <= 1'b0;
            mem_host <= 1'b1;
        end else if (enter_run) begin
            mode_run <= 1'b1;
            mem_host <= 1'b0;
        end else if (hold_now) begin
            hold_pending <= 1'b1;
        end else if (drained) begin
            mode_run <= 1'b0;
            hold_pending <= 1'b0;
            mem_host <= 1'b1;
        end
    end

    // Status bits
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            committed <= 1'b0;
            active_valid <= 1'b0;
            check_failed <= 1'b0;
            framing_failed <= 1'b0;
        end else begin
            if (commit_now)
                committed <= 1'b1;
            else if (check_done)
                committed <= 1'b0;

            if (load_active)
                active_valid <= 1'b1;

            if (check_done & ~check_pass)
                check_failed <= 1'b1;
            else if (clear_now & reg_wdata[4])
                check_failed <= 1'b0;

            if (framing_error)
                framing_failed <= 1'b1;
            else if (clear_now & reg_wdata[5])
                framing_failed <= 1'b0;
        end
    end

    // Frame and DMD timing registers
    reg [31:0] frame_period;
    reg [15:0] load0;
    reg [15:0] reset0;
    reg [15:0] load1;
    reg [15:0] reset1;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_period <= 32'd0;
            frame_lines <= 11'd1080;
            load0 <= 16'd0;
            reset0 <= 16'd0;
            load1 <= 16'd0;
            reset1 <= 16'd0;
        end else begin
            if (timing_write & period_lo_reg)
                frame_period[15:0] <= reg_wdata;
            if (timing_write & period_hi_reg)
                frame_period[31:16] <= reg_wdata;
            if (write_strobe & lines_reg & mem_host)
                frame_lines <= reg_wdata[10:0];
            if (timing_write & load0_reg)
                load0 <= reg_wdata;
            if (timing_write & reset0_reg)
                reset0 <= reg_wdata;
            if (timing_write & load1_reg)
                load1 <= reg_wdata;
            if (timing_write & reset1_reg)
                reset1 <= reg_wdata;
        end
    end

    // Breakpoints
    wire threshold_write = write_strobe & threshold_page & mem_host;
    wire level_write = write_strobe & level_page & mem_host;

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : breakpoint
            wire       threshold_clk;
            wire       level_clk;
            reg [15:0] threshold;
            reg [7:0]  level;

            bps_clock_gate u_threshold_gate (
                .clk       (clk),
                .enable    (threshold_write & (reg_addr[4:0] == i)),
                .test_mode (test_mode),
                .gclk      (threshold_clk)
            );

            bps_clock_gate u_level_gate (
                .clk       (clk),
                .enable    (level_write & (reg_addr[4:0] == i)),
                .test_mode (test_mode),
                .gclk      (level_clk)
            );

            always @(posedge threshold_clk or negedge reset_n) begin
                if (!reset_n)
                    threshold <= 16'd0;
                else
                    threshold <= reg_wdata;
            end

            always @(posedge level_clk or negedge reset_n) begin
                if (!reset_n)
                    level <= 8'd0;
                else
                    level <= reg_wdata[7:0];
            end

            assign bp_threshold[16*i +: 16] = threshold;
            assign bp_level[8*i +: 8] = level;
        end
    endgenerate

    // Shadow and active slot tables
    // Words are laid out by address, {slot, field}, and the three unused
    // fields of a slot read as zero. The active table loads every word from
    // the shadow at once, so its gates share one enable. With one candidate
    // no pair is scored, so only the durations are stored, and the weight
    // fields take writes without effect and read as zero.
    localparam FIELDS = (CANDIDATES > 1) ? 5 : 1;

    wire          shadow_write = write_strobe & shadow_page & field_valid & ~committed;
    wire [2047:0] shadow_words;
    wire [2047:0] active_words;
    wire [255:0]  durations;

    genvar s;
    genvar f;
    generate
        for (s = 0; s < 16; s = s + 1) begin : slot
            for (f = 0; f < FIELDS; f = f + 1) begin : field
                wire       shadow_clk;
                wire       active_clk;
                reg [15:0] shadow;
                reg [15:0] active;

                bps_clock_gate u_shadow_gate (
                    .clk       (clk),
                    .enable    (shadow_write & (reg_addr[6:0] == 8 * s + f)),
                    .test_mode (test_mode),
                    .gclk      (shadow_clk)
                );

                bps_clock_gate u_active_gate (
                    .clk       (clk),
                    .enable    (load_active),
                    .test_mode (test_mode),
                    .gclk      (active_clk)
                );

                always @(posedge shadow_clk or negedge reset_n) begin
                    if (!reset_n)
                        shadow <= 16'd0;
                    else
                        shadow <= reg_wdata;
                end

                always @(posedge active_clk or negedge reset_n) begin
                    if (!reset_n)
                        active <= 16'd0;
                    else
                        active <= shadow;
                end

                assign shadow_words[128*s + 16*f +: 16] = shadow;
                assign active_words[128*s + 16*f +: 16] = active;
            end

            assign shadow_words[128*s + 16*FIELDS +: 128 - 16*FIELDS] = {128 - 16*FIELDS{1'b0}};
            assign active_words[128*s + 16*FIELDS +: 128 - 16*FIELDS] = {128 - 16*FIELDS{1'b0}};
            assign durations[16*s +: 16] = shadow_words[128*s +: 16];
            assign weights[64*s +: 64] = active_words[128*s + 16 +: 64];
        end
    endgenerate

    bps_sched_check u_sched_check (
        .clk          (clk),
        .reset_n      (reset_n),
        .start        (check_start),
        .durations    (durations),
        .load0        (load0),
        .reset0       (reset0),
        .load1        (load1),
        .reset1       (reset1),
        .frame_period (frame_period),
        .done         (check_done),
        .pass         (check_pass)
    );

    // Read data
    // A register read takes two cycles. The wide table muxes are registered
    // first, because each address bit fans out to about a thousand inputs.
    wire [1023:0] breakpoint_words;
    wire [4095:0] slot_words;

    generate
        for (i = 0; i < 32; i = i + 1) begin : breakpoint_read
            assign breakpoint_words[16*i +: 16] = bp_threshold[16*i +: 16];
            assign breakpoint_words[512 + 16*i +: 16] = {8'd0, bp_level[8*i +: 8]};
        end
    endgenerate

    assign slot_words = {active_words, shadow_words};

    reg [15:0] breakpoint_word;
    reg [15:0] slot_word;

    always @(posedge clk) begin
        breakpoint_word <= breakpoint_words[{reg_addr[5:0], 4'd0} +: 16];
        slot_word <= slot_words[{reg_addr[8], reg_addr[6:0], 4'd0} +: 16];
    end

    reg [15:0] misc_rdata;

    always @(*) begin
        case (reg_addr[3:0])
            4'h0: misc_rdata = BLOCK_ID;
            4'h1: misc_rdata = {15'd0, mode_run & ~hold_pending};
            4'h2: misc_rdata = {10'd0, framing_failed, check_failed, active_valid, committed, hold_pending, mode_run};
            4'h8: misc_rdata = frame_period[15:0];
            4'h9: misc_rdata = frame_period[31:16];
            4'hA: misc_rdata = {5'd0, frame_lines};
            4'hC: misc_rdata = load0;
            4'hD: misc_rdata = reset0;
            4'hE: misc_rdata = load1;
            4'hF: misc_rdata = reset1;
            default: misc_rdata = 16'd0;
        endcase
    end

    reg [15:0] read_word;

    always @(*) begin
        if (misc_page)
            read_word = misc_rdata;
        else if (threshold_page | level_page)
            read_word = breakpoint_word;
        else
            read_word = slot_word;
    end

    // Level table and map port
    reg [1:0] read_wait;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tbl_req <= 1'b0;
            read_wait <= 2'b00;
        end else begin
            tbl_req <= table_access;
            read_wait <= {read_wait[0], tbl_req & ~tbl_write};
        end
    end

    always @(posedge clk) begin
        if (table_access) begin
            tbl_write <= reg_write;
            tbl_map <= map_page;
            tbl_addr <= reg_addr[8:1];
            tbl_half <= reg_addr[0];
            tbl_wdata <= reg_wdata;
        end
    end

    // Reply
    // The status of a register access is decided in the request cycle,
    // before the access itself changes any state.
    wire quick_reply = reg_req & ~table_read & ~run_check;

    reg       quick_done;
    reg       quick_read;
    reg [1:0] quick_status;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            quick_done <= 1'b0;
        else
            quick_done <= quick_reply;
    end

    always @(posedge clk) begin
        if (quick_reply) begin
            quick_read <= ~reg_write & (access_status == STATUS_OK);
            quick_status <= access_status;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            reg_done <= 1'b0;
        else
            reg_done <= quick_done | read_wait[1] | (check_done & check_run);
    end

    always @(posedge clk) begin
        if (quick_done) begin
            reg_status <= quick_status;
            reg_rdata <= quick_read ? read_word : 16'd0;
        end else if (read_wait[1]) begin
            reg_status <= STATUS_OK;
            reg_rdata <= tbl_half ? tbl_rdata[31:16] : tbl_rdata[15:0];
        end else if (check_done & check_run) begin
            reg_status <= check_pass ? STATUS_OK : STATUS_ERROR;
            reg_rdata <= 16'd0;
        end
    end

endmodule
