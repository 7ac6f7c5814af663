// ============================================================================
// stb_top.v    Stop and OCO trigger book, top level
// ============================================================================

module stb_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,

    input  wire         md_valid,
    output wire         md_ready,
    input  wire [127:0] md_data,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [127:0] cmd_data,

    output wire         rsp_valid,
    input  wire         rsp_ready,
    output wire [63:0]  rsp_data,

    output wire         ord_valid,
    input  wire         ord_ready,
    output wire [127:0] ord_data,

    input  wire         hsel,
    input  wire [31:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [2:0]   hburst,
    input  wire [3:0]   hprot,
    input  wire         hmastlock,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire [31:0]  hrdata,
    output wire         hreadyout,
    output wire         hresp,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [72:0]  scan_in,
    output wire [72:0]  scan_out
);

    // Reserved and ignored inputs
    /* verilator lint_off UNUSEDSIGNAL */
    wire [76:0]  md_reserved   = md_data[127:51];
    wire [3:0]   cmd_reserved  = cmd_data[127:124];
    wire [23:0]  haddr_ignored = haddr[31:8];
    wire [8:0]   ahb_ignored   = {htrans[0], hburst, hprot, hmastlock};
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire       ready_rst_n;
    wire       core_rst_n;
    wire [4:0] partition_rst_n;
    wire       bus_rst_n;

    stb_top_reset u_reset (
        .clk             (clk),
        .hclk            (hclk),
        .rst_n           (rst_n),
        .hresetn         (hresetn),
        .test_mode       (test_mode),
        .ready_rst_n     (ready_rst_n),
        .core_rst_n      (core_rst_n),
        .partition_rst_n (partition_rst_n),
        .bus_rst_n       (bus_rst_n)
    );

    // ------------------------------------------------------------------------
    // Partition signals
    // ------------------------------------------------------------------------

    wire [3:0]   upd_valid;
    wire [48:0]  upd_data;
    wire [3:0]   upd_credit;
    wire [3:0]   shard_cmd_valid;
    wire [148:0] shard_cmd_data;
    wire [3:0]   shard_cmd_credit;
    wire [3:0]   shard_rsp_valid;
    wire [255:0] shard_rsp_data;
    wire [3:0]   shard_rsp_credit;
    wire [3:0]   fire_valid;
    wire [539:0] fire_data;
    wire [3:0]   fire_credit;
    wire [3:0]   ctl_valid;
    wire [115:0] ctl_data;
    wire [3:0]   ctl_credit;
    wire [3:0]   cxd_valid;
    wire [47:0]  cxd_data;
    wire [4:0]   sts_ready;

    wire         link_cmd_valid;
    wire [33:0]  link_cmd_data;
    wire         link_cmd_credit;
    wire         link_rsp_valid;
    wire [63:0]  link_rsp_data;
    wire         link_rsp_credit;
    wire [3:0]   link_fire_credit;
    wire [3:0]   link_ctl_credit;
    wire [3:0]   link_cxl_valid;
    wire [107:0] link_cxl_data;

    // ------------------------------------------------------------------------
    // Transport between shards and link
    // ------------------------------------------------------------------------

    reg [3:0]   fire_valid_stage;
    reg [539:0] fire_data_stage;
    reg [3:0]   fire_credit_stage;
    reg [3:0]   ctl_valid_stage;
    reg [115:0] ctl_data_stage;
    reg [3:0]   ctl_credit_stage;
    reg [3:0]   cxl_valid_stage;
    reg [107:0] cxl_data_stage;
    reg [3:0]   cxd_valid_stage;
    reg [47:0]  cxd_data_stage;
    reg [4:0]   sts_stage;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            fire_valid_stage  <= 4'b0;
            fire_credit_stage <= 4'b0;
            ctl_valid_stage   <= 4'b0;
            ctl_credit_stage  <= 4'b0;
            cxl_valid_stage   <= 4'b0;
            cxd_valid_stage   <= 4'b0;
            sts_stage         <= 5'b0;
        end else begin
            fire_valid_stage  <= fire_valid;
            fire_credit_stage <= link_fire_credit;
            ctl_valid_stage   <= ctl_valid;
            ctl_credit_stage  <= link_ctl_credit;
            cxl_valid_stage   <= link_cxl_valid;
            cxd_valid_stage   <= cxd_valid;
            sts_stage         <= sts_ready;
        end
    end

    always @(posedge clk) begin
        fire_data_stage <= fire_data;
        ctl_data_stage  <= ctl_data;
        cxl_data_stage  <= link_cxl_data;
        cxd_data_stage  <= cxd_data;
    end

    assign fire_credit = fire_credit_stage;
    assign ctl_credit  = ctl_credit_stage;

    wire partition_ready = &sts_stage;

    // ------------------------------------------------------------------------
    // Placement answers and GROUP_CLOSED for the router
    // ------------------------------------------------------------------------

    reg  [3:0] placement_answer;
    reg        closed_valid;
    reg  [9:0] closed_group;
    wire [3:0] placement_rsp;

    // Both are read where responses leave the block, beside the router. A
    // shard's placement answer is an ACCEPTED, or a REJECTED for a full row
    // or store, of an instrument of that shard. Read there, an answer or a
    // GROUP_CLOSED is always later than at the partitions' ports, which only
    // holds a CLOSE or a closing group's leg longer.
    wire       rsp_taken = rsp_valid & rsp_ready;
    wire [3:0] out_code   = rsp_data[3:0];
    wire [3:0] out_reason = rsp_data[49:46];
    wire [1:0] out_shard  = rsp_data[44:43];
    wire       out_answer = rsp_taken & ((out_code == 4'd1) | ((out_code == 4'd2) & ((out_reason == 4'd1) | (out_reason == 4'd2))));

    assign placement_rsp = {4{out_answer}} & (4'b0001 << out_shard);

    always @(posedge clk) begin
        if (!core_rst_n) begin
            placement_answer <= 4'b0;
            closed_valid     <= 1'b0;
        end else begin
            placement_answer <= placement_rsp;
            closed_valid     <= rsp_taken & (out_code == 4'd6);
        end
    end

    always @(posedge clk) begin
        closed_group <= rsp_data[59:50];
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    wire        enable;
    wire        core_ready;
    wire        core_ack;
    wire [31:0] core_read_data;
    wire        bus_request;
    wire [5:0]  bus_address;
    wire        bus_write;
    wire [31:0] bus_write_data;
    wire        seq_load;
    wire [37:0] seq_load_value;
    wire [37:0] seq_count;
    wire        seq_saturated;
    wire [3:0]  update_event;
    wire [3:0]  oco_event;
    wire [3:0]  reject_event;

    stb_top_bus u_bus (
        .hclk           (hclk),
        .rst_n          (bus_rst_n),
        .hsel           (hsel),
        .haddr          (haddr[7:0]),
        .transfer       (htrans[1]),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hready),
        .hrdata         (hrdata),
        .hreadyout      (hreadyout),
        .hresp          (hresp),
        .bus_request    (bus_request),
        .bus_address    (bus_address),
        .bus_write      (bus_write),
        .bus_write_data (bus_write_data),
        .core_ack       (core_ack),
        .core_ready     (core_ready),
        .core_read_data (core_read_data)
    );

    stb_top_regs u_regs (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .ready_rst_n     (ready_rst_n),
        .partition_ready (partition_ready),
        .bus_request     (bus_request),
        .bus_address     (bus_address),
        .bus_write       (bus_write),
        .bus_write_data  (bus_write_data),
        .core_ack        (core_ack),
        .core_read_data  (core_read_data),
        .core_ready      (core_ready),
        .enable          (enable),
        .seq_load        (seq_load),
        .seq_load_value  (seq_load_value),
        .seq_count       (seq_count),
        .seq_saturated   (seq_saturated),
        .update_event    (update_event),
        .oco_event       (oco_event),
        .reject_event    (reject_event),
        .ord_valid       (ord_valid),
        .ord_ready       (ord_ready),
        .ord_shard       (ord_data[126:125])
    );

    wire allow = core_ready & enable;

    // ------------------------------------------------------------------------
    // Update ingress
    // ------------------------------------------------------------------------

    stb_top_ingress u_ingress (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .ready_rst_n  (ready_rst_n),
        .allow        (allow),
        .md_valid     (md_valid),
        .md_ready     (md_ready),
        .md_data      (md_data[50:0]),
        .upd_valid    (upd_valid),
        .upd_data     (upd_data),
        .upd_credit   (upd_credit),
        .update_event (update_event)
    );

    // ------------------------------------------------------------------------
    // Command router
    // ------------------------------------------------------------------------

    wire        reject_push;
    wire        reject_valid;
    wire [59:0] reject_data;
    wire        reject_taken;

    stb_top_router u_router (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .ready_rst_n      (ready_rst_n),
        .allow            (allow),
        .cmd_valid        (cmd_valid),
        .cmd_ready        (cmd_ready),
        .cmd_data         (cmd_data[123:0]),
        .shard_cmd_valid  (shard_cmd_valid),
        .shard_cmd_data   (shard_cmd_data),
        .shard_cmd_credit (shard_cmd_credit),
        .link_cmd_valid   (link_cmd_valid),
        .link_cmd_data    (link_cmd_data),
        .link_cmd_credit  (link_cmd_credit),
        .placement_answer (placement_answer),
        .closed_valid     (closed_valid),
        .closed_group     (closed_group),
        .reject_push      (reject_push),
        .reject_valid     (reject_valid),
        .reject_data      (reject_data),
        .reject_taken     (reject_taken),
        .seq_load         (seq_load),
        .seq_load_value   (seq_load_value),
        .seq_count        (seq_count),
        .seq_saturated    (seq_saturated)
    );

    // ------------------------------------------------------------------------
    // Response merges
    // ------------------------------------------------------------------------

    // Reserved bits [63:60] and the shard's instr[7:6] are dropped
    /* verilator lint_off UNUSEDSIGNAL */
    wire [255:0] shard_rsp_full = shard_rsp_data;
    wire [3:0]   link_rsp_reserved = link_rsp_data[63:60];
    /* verilator lint_on UNUSEDSIGNAL */

    wire [115:0] west_rsp_kept = {shard_rsp_full[187:173], shard_rsp_full[170:128],
                                  shard_rsp_full[59:45],   shard_rsp_full[42:0]};
    wire [115:0] east_rsp_kept = {shard_rsp_full[251:237], shard_rsp_full[234:192],
                                  shard_rsp_full[123:109], shard_rsp_full[106:64]};

    wire        stream_valid;
    wire [59:0] stream_data;
    wire        stream_credit;

    // u_shard1, u_shard3 and the link merge east of the link, so that one
    // response stream crosses the channels to the west edge.
    stb_top_merge_east u_merge_east (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .shard_rsp_valid  ({shard_rsp_valid[3], shard_rsp_valid[1]}),
        .shard_rsp_data   (east_rsp_kept),
        .shard_rsp_credit ({shard_rsp_credit[3], shard_rsp_credit[1]}),
        .link_rsp_valid   (link_rsp_valid),
        .link_rsp_data    (link_rsp_data[59:0]),
        .link_rsp_credit  (link_rsp_credit),
        .stream_valid     (stream_valid),
        .stream_data      (stream_data),
        .stream_credit    (stream_credit)
    );

    stb_top_merge_west u_merge_west (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .shard_rsp_valid  ({shard_rsp_valid[2], shard_rsp_valid[0]}),
        .shard_rsp_data   (west_rsp_kept),
        .shard_rsp_credit ({shard_rsp_credit[2], shard_rsp_credit[0]}),
        .stream_valid     (stream_valid),
        .stream_data      (stream_data),
        .stream_credit    (stream_credit),
        .reject_push      (reject_push),
        .reject_valid     (reject_valid),
        .reject_data      (reject_data),
        .reject_taken     (reject_taken),
        .rsp_valid        (rsp_valid),
        .rsp_ready        (rsp_ready),
        .rsp_data         (rsp_data),
        .oco_event        (oco_event),
        .reject_event     (reject_event)
    );

    // ------------------------------------------------------------------------
    // Top scan chains
    // ------------------------------------------------------------------------

    assign scan_out[72:64] = 9'b0;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0] top_scan_in = scan_in[72:64];
    /* verilator lint_on UNUSEDSIGNAL */


    // ------------------------------------------------------------------------
    // Shard 0
    // ------------------------------------------------------------------------

    stb_shard u_shard0 (
        .clk         (clk),
        .rst_n       (partition_rst_n[0]),
        .upd_valid   (upd_valid[0]),
        .upd_data    (upd_data),
        .upd_credit  (upd_credit[0]),
        .cmd_valid   (shard_cmd_valid[0]),
        .cmd_data    (shard_cmd_data),
        .cmd_credit  (shard_cmd_credit[0]),
        .rsp_valid   (shard_rsp_valid[0]),
        .rsp_data    (shard_rsp_data[63:0]),
        .rsp_credit  (shard_rsp_credit[0]),
        .fire_valid  (fire_valid[0]),
        .fire_data   (fire_data[134:0]),
        .fire_credit (fire_credit[0]),
        .ctl_valid   (ctl_valid[0]),
        .ctl_data    (ctl_data[28:0]),
        .ctl_credit  (ctl_credit[0]),
        .cxl_valid   (cxl_valid_stage[0]),
        .cxl_data    (cxl_data_stage[26:0]),
        .cxd_valid   (cxd_valid[0]),
        .cxd_data    (cxd_data[11:0]),
        .sts_ready   (sts_ready[0]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[11:0]),
        .scan_out    (scan_out[11:0])
    );


    // ------------------------------------------------------------------------
    // Shard 1
    // ------------------------------------------------------------------------

    stb_shard u_shard1 (
        .clk         (clk),
        .rst_n       (partition_rst_n[1]),
        .upd_valid   (upd_valid[1]),
        .upd_data    (upd_data),
        .upd_credit  (upd_credit[1]),
        .cmd_valid   (shard_cmd_valid[1]),
        .cmd_data    (shard_cmd_data),
        .cmd_credit  (shard_cmd_credit[1]),
        .rsp_valid   (shard_rsp_valid[1]),
        .rsp_data    (shard_rsp_data[127:64]),
        .rsp_credit  (shard_rsp_credit[1]),
        .fire_valid  (fire_valid[1]),
        .fire_data   (fire_data[269:135]),
        .fire_credit (fire_credit[1]),
        .ctl_valid   (ctl_valid[1]),
        .ctl_data    (ctl_data[57:29]),
        .ctl_credit  (ctl_credit[1]),
        .cxl_valid   (cxl_valid_stage[1]),
        .cxl_data    (cxl_data_stage[53:27]),
        .cxd_valid   (cxd_valid[1]),
        .cxd_data    (cxd_data[23:12]),
        .sts_ready   (sts_ready[1]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[23:12]),
        .scan_out    (scan_out[23:12])
    );


    // ------------------------------------------------------------------------
    // Shard 2
    // ------------------------------------------------------------------------

    stb_shard u_shard2 (
        .clk         (clk),
        .rst_n       (partition_rst_n[2]),
        .upd_valid   (upd_valid[2]),
        .upd_data    (upd_data),
        .upd_credit  (upd_credit[2]),
        .cmd_valid   (shard_cmd_valid[2]),
        .cmd_data    (shard_cmd_data),
        .cmd_credit  (shard_cmd_credit[2]),
        .rsp_valid   (shard_rsp_valid[2]),
        .rsp_data    (shard_rsp_data[191:128]),
        .rsp_credit  (shard_rsp_credit[2]),
        .fire_valid  (fire_valid[2]),
        .fire_data   (fire_data[404:270]),
        .fire_credit (fire_credit[2]),
        .ctl_valid   (ctl_valid[2]),
        .ctl_data    (ctl_data[86:58]),
        .ctl_credit  (ctl_credit[2]),
        .cxl_valid   (cxl_valid_stage[2]),
        .cxl_data    (cxl_data_stage[80:54]),
        .cxd_valid   (cxd_valid[2]),
        .cxd_data    (cxd_data[35:24]),
        .sts_ready   (sts_ready[2]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[35:24]),
        .scan_out    (scan_out[35:24])
    );


    // ------------------------------------------------------------------------
    // Shard 3
    // ------------------------------------------------------------------------

    stb_shard u_shard3 (
        .clk         (clk),
        .rst_n       (partition_rst_n[3]),
        .upd_valid   (upd_valid[3]),
        .upd_data    (upd_data),
        .upd_credit  (upd_credit[3]),
        .cmd_valid   (shard_cmd_valid[3]),
        .cmd_data    (shard_cmd_data),
        .cmd_credit  (shard_cmd_credit[3]),
        .rsp_valid   (shard_rsp_valid[3]),
        .rsp_data    (shard_rsp_data[255:192]),
        .rsp_credit  (shard_rsp_credit[3]),
        .fire_valid  (fire_valid[3]),
        .fire_data   (fire_data[539:405]),
        .fire_credit (fire_credit[3]),
        .ctl_valid   (ctl_valid[3]),
        .ctl_data    (ctl_data[115:87]),
        .ctl_credit  (ctl_credit[3]),
        .cxl_valid   (cxl_valid_stage[3]),
        .cxl_data    (cxl_data_stage[107:81]),
        .cxd_valid   (cxd_valid[3]),
        .cxd_data    (cxd_data[47:36]),
        .sts_ready   (sts_ready[3]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[47:36]),
        .scan_out    (scan_out[47:36])
    );


    // ------------------------------------------------------------------------
    // Link
    // ------------------------------------------------------------------------

    stb_link u_link (
        .clk          (clk),
        .rst_n        (partition_rst_n[4]),
        .fire0_valid  (fire_valid_stage[0]),
        .fire0_data   (fire_data_stage[134:0]),
        .fire0_credit (link_fire_credit[0]),
        .ctl0_valid   (ctl_valid_stage[0]),
        .ctl0_data    (ctl_data_stage[28:0]),
        .ctl0_credit  (link_ctl_credit[0]),
        .cxl0_valid   (link_cxl_valid[0]),
        .cxl0_data    (link_cxl_data[26:0]),
        .cxd0_valid   (cxd_valid_stage[0]),
        .cxd0_data    (cxd_data_stage[11:0]),
        .fire1_valid  (fire_valid_stage[1]),
        .fire1_data   (fire_data_stage[269:135]),
        .fire1_credit (link_fire_credit[1]),
        .ctl1_valid   (ctl_valid_stage[1]),
        .ctl1_data    (ctl_data_stage[57:29]),
        .ctl1_credit  (link_ctl_credit[1]),
        .cxl1_valid   (link_cxl_valid[1]),
        .cxl1_data    (link_cxl_data[53:27]),
        .cxd1_valid   (cxd_valid_stage[1]),
        .cxd1_data    (cxd_data_stage[23:12]),
        .fire2_valid  (fire_valid_stage[2]),
        .fire2_data   (fire_data_stage[404:270]),
        .fire2_credit (link_fire_credit[2]),
        .ctl2_valid   (ctl_valid_stage[2]),
        .ctl2_data    (ctl_data_stage[86:58]),
        .ctl2_credit  (link_ctl_credit[2]),
        .cxl2_valid   (link_cxl_valid[2]),
        .cxl2_data    (link_cxl_data[80:54]),
        .cxd2_valid   (cxd_valid_stage[2]),
        .cxd2_data    (cxd_data_stage[35:24]),
        .fire3_valid  (fire_valid_stage[3]),
        .fire3_data   (fire_data_stage[539:405]),
        .fire3_credit (link_fire_credit[3]),
        .ctl3_valid   (ctl_valid_stage[3]),
        .ctl3_data    (ctl_data_stage[115:87]),
        .ctl3_credit  (link_ctl_credit[3]),
        .cxl3_valid   (link_cxl_valid[3]),
        .cxl3_data    (link_cxl_data[107:81]),
        .cxd3_valid   (cxd_valid_stage[3]),
        .cxd3_data    (cxd_data_stage[47:36]),
        .cmd_valid    (link_cmd_valid),
        .cmd_data     (link_cmd_data),
        .cmd_credit   (link_cmd_credit),
        .rsp_valid    (link_rsp_valid),
        .rsp_data     (link_rsp_data),
        .rsp_credit   (link_rsp_credit),
        .ord_valid    (ord_valid),
        .ord_data     (ord_data),
        .ord_ready    (ord_ready),
        .sts_ready    (sts_ready[4]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[63:48]),
        .scan_out     (scan_out[63:48])
    );

endmodule
