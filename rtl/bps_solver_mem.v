// Level table and map copies for both solver lanes, with the host table port
module bps_solver_mem #(
    parameter CANDIDATES = 2
) (
    input  wire                     clk,
    input  wire                     mem_host,

    input  wire [7:0]               level_addr0,
    input  wire [7:0]               level_addr1,
    input  wire                     level_read0,
    input  wire                     level_read1,
    output wire [31:0]              level_rdata0,
    output wire [31:0]              level_rdata1,
    output wire [31:0]              premod_rdata0,
    output wire [31:0]              premod_rdata1,

    input  wire [CANDIDATES*8-1:0]  cand_addr0,
    input  wire [CANDIDATES*8-1:0]  cand_addr1,
    input  wire                     cand_read0,
    input  wire                     cand_read1,
    output wire [CANDIDATES*32-1:0] cand_rdata0,
    output wire [CANDIDATES*32-1:0] cand_rdata1,

    input  wire                     tbl_req,
    input  wire                     tbl_write,
    input  wire                     tbl_map,
    input  wire [7:0]               tbl_addr,
    input  wire                     tbl_half,
    input  wire [15:0]              tbl_wdata,
    output reg  [31:0]              tbl_rdata
);

    // Host access on port 0
    wire        host_level;
    wire        host_level_write;
    wire        host_map;
    wire        host_map_write;
    wire [3:0]  host_mask;
    wire [31:0] host_wdata;

    // Write enables take the host's request as well as tbl_write, which
    // holds its last value through run. A core reset sets mem_host at once,
    // and the tables must keep their contents through it.
    assign host_level = mem_host & tbl_req & ~tbl_map;
    assign host_level_write = host_level & tbl_write;
    assign host_map = mem_host & tbl_req & tbl_map;
    assign host_map_write = host_map & tbl_write;
    assign host_mask = tbl_half ? 4'b1100 : 4'b0011;
    assign host_wdata = {tbl_wdata, tbl_wdata};

    // Level table
    wire [31:0] level_port0;

    bps_sram_256x32 u_level_table (
        .clk    (clk),
        .cs0    (mem_host ? host_level : level_read0),
        .we0    (host_level_write),
        .wmask0 (host_mask),
        .addr0  (mem_host ? tbl_addr : level_addr0),
        .wdata0 (host_wdata),
        .rdata0 (level_port0),
        .cs1    (level_read1),
        .addr1  (level_addr1),
        .rdata1 (level_rdata1)
    );

    assign level_rdata0 = level_port0;

    // Map copy 0, premodulator reads
    wire [31:0] map_port0;

    bps_sram_256x32 u_map0 (
        .clk    (clk),
        .cs0    (mem_host ? host_map : level_read0),
        .we0    (host_map_write),
        .wmask0 (host_mask),
        .addr0  (mem_host ? tbl_addr : level_addr0),
        .wdata0 (host_wdata),
        .rdata0 (map_port0),
        .cs1    (level_read1),
        .addr1  (level_addr1),
        .rdata1 (premod_rdata1)
    );

    assign premod_rdata0 = map_port0;

    // Map copies 1..CANDIDATES, candidate reads
    // Read slot k = lane * CANDIDATES + candidate goes to copy 1 + k / 2,
    // port k % 2. The host writes every copy through port 0.
    wire [2*CANDIDATES*8-1:0]  slot_addr;
    wire [2*CANDIDATES-1:0]    slot_read;
    wire [2*CANDIDATES*32-1:0] slot_rdata;

    assign slot_addr = {cand_addr1, cand_addr0};
    assign slot_read = {{CANDIDATES{cand_read1}}, {CANDIDATES{cand_read0}}};
    assign cand_rdata0 = slot_rdata[CANDIDATES*32-1:0];
    assign cand_rdata1 = slot_rdata[2*CANDIDATES*32-1:CANDIDATES*32];

    genvar j;
    generate
        for (j = 1; j <= CANDIDATES; j = j + 1) begin : gen_map
            localparam SLOT = 2 * (j - 1);

            bps_sram_256x32 u_map (
                .clk    (clk),
                .cs0    (mem_host ? host_map_write : slot_read[SLOT]),
                .we0    (host_map_write),
                .wmask0 (host_mask),
                .addr0  (mem_host ? tbl_addr : slot_addr[8*SLOT +: 8]),
                .wdata0 (host_wdata),
                .rdata0 (slot_rdata[32*SLOT +: 32]),
                .cs1    (slot_read[SLOT+1]),
                .addr1  (slot_addr[8*(SLOT+1) +: 8]),
                .rdata1 (slot_rdata[32*(SLOT+1) +: 32])
            );
        end
    endgenerate

    // Host read data, registered at the second edge after tbl_req
    reg host_read;
    reg host_read_map;

    always @(posedge clk) begin
        host_read <= mem_host & tbl_req & ~tbl_write;
        host_read_map <= tbl_map;
        if (host_read)
            tbl_rdata <= host_read_map ? map_port0 : level_port0;
    end

endmodule
