// Nagoya-BPS dual-DMD bit-plane co-scheduler
module nagoya_bps #(
    parameter CANDIDATES = 1
) (
    input  wire        core_clk,
    input  wire        core_rst_n,

    input  wire        pix_valid,
    input  wire        pix_sof,
    input  wire        pix_eol,
    input  wire [31:0] pix_data,
    output wire        pix_ready,

    output wire        pln_valid,
    output wire        pln_sof,
    output wire        pln_eol,
    output wire [4:0]  pln_plane,
    output wire [63:0] pln_data,
    input  wire        pln_ready,

    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire        ring_in_start,
    input  wire [15:0] ring_in_word,
    output wire        ring_out_valid,
    output wire        ring_out_start,
    output wire [15:0] ring_out_word,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

    // Scan chains are stitched in the flow
    assign scan_out = 9'd0;

    // Resets
    wire core_reset_n;
    wire ring_reset_n;

    bps_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    bps_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_reset_n)
    );

    // Register ring and crossing to core_clk
    wire        req;
    wire        req_write;
    wire [15:0] req_addr;
    wire [15:0] req_wdata;
    wire        ack;
    wire [1:0]  ack_status;
    wire [15:0] ack_rdata;

    bps_ring_node u_ring_node (
        .clk            (ring_clk),
        .reset_n        (ring_reset_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_start  (ring_in_start),
        .ring_in_word   (ring_in_word),
        .ring_out_valid (ring_out_valid),
        .ring_out_start (ring_out_start),
        .ring_out_word  (ring_out_word),
        .req            (req),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .ack            (ack),
        .ack_status     (ack_status),
        .ack_rdata      (ack_rdata),
        .core_reset_n   (core_reset_n)
    );

    wire        reg_req;
    wire        reg_write;
    wire [15:0] reg_addr;
    wire [15:0] reg_wdata;
    wire        reg_done;
    wire [1:0]  reg_status;
    wire [15:0] reg_rdata;

    bps_ring_bridge u_bridge (
        .clk          (core_clk),
        .reset_n      (core_reset_n),
        .ring_reset_n (ring_reset_n),
        .req          (req),
        .req_write    (req_write),
        .req_addr     (req_addr),
        .req_wdata    (req_wdata),
        .ack          (ack),
        .ack_status   (ack_status),
        .ack_rdata    (ack_rdata),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_done     (reg_done),
        .reg_status   (reg_status),
        .reg_rdata    (reg_rdata)
    );

    // Registers, tables and hold/run control
    wire          mode_run;
    wire          hold_pending;
    wire          mem_host;
    wire [10:0]   frame_lines;
    wire [511:0]  bp_threshold;
    wire [255:0]  bp_level;
    wire [1023:0] weights;
    wire          tbl_req;
    wire          tbl_write;
    wire          tbl_map;
    wire [7:0]    tbl_addr;
    wire          tbl_half;
    wire [15:0]   tbl_wdata;
    wire [31:0]   tbl_rdata;

    wire          t0_valid;
    wire          t0_sof;
    wire [15:0]   t0_target0;
    wire [15:0]   t0_target1;
    wire          input_stopped;
    wire          framing_error;
    wire          flight_empty;
    wire          backend_empty;

    bps_regs #(
        .CANDIDATES (CANDIDATES)
    ) u_regs (
        .clk           (core_clk),
        .reset_n       (core_reset_n),
        .test_mode     (test_mode),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_done      (reg_done),
        .reg_status    (reg_status),
        .reg_rdata     (reg_rdata),
        .mode_run      (mode_run),
        .hold_pending  (hold_pending),
        .mem_host      (mem_host),
        .frame_lines   (frame_lines),
        .t0_valid      (t0_valid),
        .t0_sof        (t0_sof),
        .input_stopped (input_stopped),
        .framing_error (framing_error),
        .flight_empty  (flight_empty),
        .backend_empty (backend_empty),
        .bp_threshold  (bp_threshold),
        .bp_level      (bp_level),
        .weights       (weights),
        .tbl_req       (tbl_req),
        .tbl_write     (tbl_write),
        .tbl_map       (tbl_map),
        .tbl_addr      (tbl_addr),
        .tbl_half      (tbl_half),
        .tbl_wdata     (tbl_wdata),
        .tbl_rdata     (tbl_rdata)
    );

    // Input stage
    wire fifo_pop;

    bps_input u_input (
        .clk           (core_clk),
        .reset_n       (core_reset_n),
        .pix_valid     (pix_valid),
        .pix_sof       (pix_sof),
        .pix_eol       (pix_eol),
        .pix_data      (pix_data),
        .pix_ready     (pix_ready),
        .mode_run      (mode_run),
        .hold_pending  (hold_pending),
        .frame_lines   (frame_lines),
        .fifo_pop      (fifo_pop),
        .t0_valid      (t0_valid),
        .t0_sof        (t0_sof),
        .t0_target0    (t0_target0),
        .t0_target1    (t0_target1),
        .input_stopped (input_stopped),
        .framing_error (framing_error),
        .flight_empty  (flight_empty)
    );

    // Solver lanes and their memories
    wire [7:0]              level_addr0;
    wire [7:0]              level_addr1;
    wire                    level_read0;
    wire                    level_read1;
    wire [31:0]             level_rdata0;
    wire [31:0]             level_rdata1;
    wire [31:0]             premod_rdata0;
    wire [31:0]             premod_rdata1;
    wire [CANDIDATES*8-1:0] cand_addr0;
    wire [CANDIDATES*8-1:0] cand_addr1;
    wire                    cand_read0;
    wire                    cand_read1;
    wire [CANDIDATES*32-1:0] cand_rdata0;
    wire [CANDIDATES*32-1:0] cand_rdata1;

    wire        pair_valid;
    wire        pair_sof;
    wire [7:0]  pair_premod_code0;
    wire [7:0]  pair_primary_code0;
    wire [15:0] pair_premod_slots0;
    wire [15:0] pair_primary_slots0;
    wire        pair_valid1;
    wire        pair_sof1;
    wire [7:0]  pair_premod_code1;
    wire [7:0]  pair_primary_code1;
    wire [15:0] pair_premod_slots1;
    wire [15:0] pair_primary_slots1;

    bps_lane #(
        .CANDIDATES (CANDIDATES)
    ) u_lane0 (
        .clk           (core_clk),
        .reset_n       (core_reset_n),
        .in_valid      (t0_valid),
        .in_sof        (t0_sof),
        .in_target     (t0_target0),
        .bp_threshold  (bp_threshold),
        .bp_level      (bp_level),
        .weights       (weights),
        .level_addr    (level_addr0),
        .level_read    (level_read0),
        .level_rdata   (level_rdata0),
        .premod_rdata  (premod_rdata0),
        .cand_addr     (cand_addr0),
        .cand_read     (cand_read0),
        .cand_rdata    (cand_rdata0),
        .pair_valid    (pair_valid),
        .pair_sof      (pair_sof),
        .premod_code   (pair_premod_code0),
        .primary_code  (pair_primary_code0),
        .premod_slots  (pair_premod_slots0),
        .primary_slots (pair_primary_slots0)
    );

    bps_lane #(
        .CANDIDATES (CANDIDATES)
    ) u_lane1 (
        .clk           (core_clk),
        .reset_n       (core_reset_n),
        .in_valid      (t0_valid),
        .in_sof        (t0_sof),
        .in_target     (t0_target1),
        .bp_threshold  (bp_threshold),
        .bp_level      (bp_level),
        .weights       (weights),
        .level_addr    (level_addr1),
        .level_read    (level_read1),
        .level_rdata   (level_rdata1),
        .premod_rdata  (premod_rdata1),
        .cand_addr     (cand_addr1),
        .cand_read     (cand_read1),
        .cand_rdata    (cand_rdata1),
        .pair_valid    (pair_valid1),
        .pair_sof      (pair_sof1),
        .premod_code   (pair_premod_code1),
        .primary_code  (pair_primary_code1),
        .premod_slots  (pair_premod_slots1),
        .primary_slots (pair_primary_slots1)
    );

    bps_solver_mem #(
        .CANDIDATES (CANDIDATES)
    ) u_solver_mem (
        .clk           (core_clk),
        .mem_host      (mem_host),
        .level_addr0   (level_addr0),
        .level_addr1   (level_addr1),
        .level_read0   (level_read0),
        .level_read1   (level_read1),
        .level_rdata0  (level_rdata0),
        .level_rdata1  (level_rdata1),
        .premod_rdata0 (premod_rdata0),
        .premod_rdata1 (premod_rdata1),
        .cand_addr0    (cand_addr0),
        .cand_addr1    (cand_addr1),
        .cand_read0    (cand_read0),
        .cand_read1    (cand_read1),
        .cand_rdata0   (cand_rdata0),
        .cand_rdata1   (cand_rdata1),
        .tbl_req       (tbl_req),
        .tbl_write     (tbl_write),
        .tbl_map       (tbl_map),
        .tbl_addr      (tbl_addr),
        .tbl_half      (tbl_half),
        .tbl_wdata     (tbl_wdata),
        .tbl_rdata     (tbl_rdata)
    );

    // Code-pair FIFO, transposer, plane buffers and output stage
    bps_backend u_backend (
        .clk           (core_clk),
        .reset_n       (core_reset_n),
        .test_mode     (test_mode),
        .pair_valid    (pair_valid),
        .pair_sof      (pair_sof),
        .pair_slots    ({pair_primary_slots1, pair_premod_slots1,
                         pair_primary_slots0, pair_premod_slots0}),
        .fifo_pop      (fifo_pop),
        .backend_empty (backend_empty),
        .pln_valid     (pln_valid),
        .pln_sof       (pln_sof),
        .pln_eol       (pln_eol),
        .pln_plane     (pln_plane),
        .pln_data      (pln_data),
        .pln_ready     (pln_ready)
    );

endmodule
