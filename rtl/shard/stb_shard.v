// ============================================================================
// stb_shard.v    Shard partition: rows, store and fire ordering
// ============================================================================

module stb_shard #(
    parameter SLOTS = 7
) (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          upd_valid,
    input  wire [48:0]   upd_data,
    output reg           upd_credit,

    input  wire          cmd_valid,
    input  wire [148:0]  cmd_data,
    output reg           cmd_credit,

    output wire          rsp_valid,
    output wire [63:0]   rsp_data,
    input  wire          rsp_credit,

    output wire          fire_valid,
    output wire [134:0]  fire_data,
    input  wire          fire_credit,

    output wire          ctl_valid,
    output wire [28:0]   ctl_data,
    input  wire          ctl_credit,

    input  wire          cxl_valid,
    input  wire [26:0]   cxl_data,
    output wire          cxd_valid,
    output wire [11:0]   cxd_data,

    output wire          sts_ready,

    input  wire          scan_en,
    input  wire [11:0]   scan_in,
    output wire [11:0]   scan_out
);

    // Chains are stitched in layout
    assign scan_out = 12'd0;

    // ------------------------------------------------------------------------
    // Input queues
    // ------------------------------------------------------------------------

    wire          upd_head_valid;
    wire [47:0]   upd_head;
    wire          upd_pop;
    wire          cmd_head_valid;
    wire [147:0]  cmd_head;
    wire          cmd_pop;
    wire          cxl_head_valid;
    wire [26:0]   cxl_head;
    wire          cxl_pop;

    // The update kind and the upper opcode bit are not used by this revision,
    // so they are not queued.
    stb_shard_fifo #(
        .WIDTH (48),
        .DEPTH (8),
        .ADDR  (3)
    ) u_upd_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (upd_valid),
        .push_data  ({upd_data[48:7], upd_data[5:0]}),
        .pop        (upd_pop),
        .head_valid (upd_head_valid),
        .head_data  (upd_head)
    );

    stb_shard_fifo #(
        .WIDTH (148),
        .DEPTH (8),
        .ADDR  (3)
    ) u_cmd_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (cmd_valid),
        .push_data  ({cmd_data[148:2], cmd_data[0]}),
        .pop        (cmd_pop),
        .head_valid (cmd_head_valid),
        .head_data  (cmd_head)
    );

    // The link keeps at most four cancels outstanding
    stb_shard_fifo #(
        .WIDTH (27),
        .DEPTH (4),
        .ADDR  (2)
    ) u_cxl_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (cxl_valid),
        .push_data  (cxl_data),
        .pop        (cxl_pop),
        .head_valid (cxl_head_valid),
        .head_data  (cxl_head)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            upd_credit <= 1'b0;
            cmd_credit <= 1'b0;
        end else begin
            upd_credit <= upd_pop;
            cmd_credit <= cmd_pop;
        end
    end

    // ------------------------------------------------------------------------
    // Pipeline
    // ------------------------------------------------------------------------

    wire                  store_enable;
    wire                  store_write;
    wire [8:0]            store_index;
    wire [127:0]          store_write_data;
    wire [23:0]           entry_handle;
    wire [9:0]            entry_group;
    wire                  entry_oco;
    wire                  entry_leg;
    wire                  alloc_valid;
    wire [8:0]            alloc_index;
    wire                  store_has_free;
    wire                  alloc_take;
    wire                  release_valid;
    wire [8:0]            release_index;
    wire                  fire_read;
    wire [8:0]            fire_read_index;
    wire                  fire_read_last;
    wire [2:0]            batch_count;
    wire                  batch_write;
    wire [2*SLOTS*9-1:0]  batch_indices;
    wire [2*SLOTS-1:0]    batch_mask;
    wire [7:0]            fires_decided;
    wire [7:0]            fires_sent;

    stb_shard_pipe #(
        .SLOTS (SLOTS)
    ) u_pipe (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .upd_head_valid   (upd_head_valid),
        .upd_head         (upd_head),
        .upd_pop          (upd_pop),
        .cmd_head_valid   (cmd_head_valid),
        .cmd_head         (cmd_head),
        .cmd_pop          (cmd_pop),
        .cxl_head_valid   (cxl_head_valid),
        .cxl_head         (cxl_head),
        .cxl_pop          (cxl_pop),
        .store_enable     (store_enable),
        .store_write      (store_write),
        .store_index      (store_index),
        .store_write_data (store_write_data),
        .entry_handle     (entry_handle),
        .entry_group      (entry_group),
        .entry_oco        (entry_oco),
        .entry_leg        (entry_leg),
        .alloc_valid      (alloc_valid),
        .alloc_index      (alloc_index),
        .store_has_free   (store_has_free),
        .alloc_take       (alloc_take),
        .release_valid    (release_valid),
        .release_index    (release_index),
        .fire_read        (fire_read),
        .fire_read_bank   (fire_read_index[8]),
        .batch_count      (batch_count),
        .batch_write      (batch_write),
        .batch_indices    (batch_indices),
        .batch_mask       (batch_mask),
        .fires_decided    (fires_decided),
        .fires_sent       (fires_sent),
        .rsp_valid        (rsp_valid),
        .rsp_data         (rsp_data),
        .rsp_credit       (rsp_credit),
        .ctl_valid        (ctl_valid),
        .ctl_data         (ctl_data),
        .ctl_credit       (ctl_credit),
        .cxd_valid        (cxd_valid),
        .cxd_data         (cxd_data),
        .sts_ready        (sts_ready)
    );

    // ------------------------------------------------------------------------
    // Index queue
    // ------------------------------------------------------------------------

    wire          sort_room;

    stb_shard_batch #(
        .SLOTS (SLOTS)
    ) u_batch (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write         (batch_write),
        .write_indices (batch_indices),
        .write_mask    (batch_mask),
        .room          (sort_room),
        .count         (batch_count),
        .read          (fire_read),
        .read_index    (fire_read_index),
        .read_last     (fire_read_last),
        .decided       (fires_decided)
    );

    // ------------------------------------------------------------------------
    // Store
    // ------------------------------------------------------------------------

    wire          fire_entry_valid;
    wire          fire_entry_last;
    wire [37:0]   fire_entry_seq;
    wire [96:0]   fire_entry_data;

    stb_shard_store u_store (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .cmd_enable       (store_enable),
        .cmd_write        (store_write),
        .cmd_index        (store_index),
        .cmd_write_data   (store_write_data),
        .entry_handle     (entry_handle),
        .entry_group      (entry_group),
        .entry_oco        (entry_oco),
        .entry_leg        (entry_leg),
        .fire_enable      (fire_read),
        .fire_index       (fire_read_index),
        .fire_last        (fire_read_last),
        .fire_entry_valid (fire_entry_valid),
        .fire_entry_last  (fire_entry_last),
        .fire_entry_seq   (fire_entry_seq),
        .fire_entry_data  (fire_entry_data),
        .alloc_valid      (alloc_valid),
        .alloc_index      (alloc_index),
        .has_free         (store_has_free),
        .alloc_take       (alloc_take),
        .release_valid    (release_valid),
        .release_index    (release_index),
        .retire_valid     (fire_valid),
        .retire_index     (fire_data[134:126])
    );

    // ------------------------------------------------------------------------
    // Fire ordering
    // ------------------------------------------------------------------------

    stb_shard_sort #(
        .SLOTS (SLOTS)
    ) u_sort (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .entry_valid (fire_entry_valid),
        .entry_last  (fire_entry_last),
        .entry_seq   (fire_entry_seq),
        .entry_data  (fire_entry_data),
        .claim       (fire_read),
        .room        (sort_room),
        .fire_valid  (fire_valid),
        .fire_data   (fire_data),
        .fire_credit (fire_credit),
        .sent        (fires_sent)
    );

endmodule
