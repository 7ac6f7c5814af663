// ============================================================================
// stb_link.v    Link partition: OCO release and child orders
// ============================================================================

module stb_link (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         fire0_valid,
    input  wire [134:0] fire0_data,
    output wire         fire0_credit,
    input  wire         ctl0_valid,
    input  wire [28:0]  ctl0_data,
    output wire         ctl0_credit,
    output wire         cxl0_valid,
    output wire [26:0]  cxl0_data,
    input  wire         cxd0_valid,
    input  wire [11:0]  cxd0_data,
    input  wire         fire1_valid,
    input  wire [134:0] fire1_data,
    output wire         fire1_credit,
    input  wire         ctl1_valid,
    input  wire [28:0]  ctl1_data,
    output wire         ctl1_credit,
    output wire         cxl1_valid,
    output wire [26:0]  cxl1_data,
    input  wire         cxd1_valid,
    input  wire [11:0]  cxd1_data,
    input  wire         fire2_valid,
    input  wire [134:0] fire2_data,
    output wire         fire2_credit,
    input  wire         ctl2_valid,
    input  wire [28:0]  ctl2_data,
    output wire         ctl2_credit,
    output wire         cxl2_valid,
    output wire [26:0]  cxl2_data,
    input  wire         cxd2_valid,
    input  wire [11:0]  cxd2_data,
    input  wire         fire3_valid,
    input  wire [134:0] fire3_data,
    output wire         fire3_credit,
    input  wire         ctl3_valid,
    input  wire [28:0]  ctl3_data,
    output wire         ctl3_credit,
    output wire         cxl3_valid,
    output wire [26:0]  cxl3_data,
    input  wire         cxd3_valid,
    input  wire [11:0]  cxd3_data,
    input  wire         cmd_valid,
    input  wire [33:0]  cmd_data,
    output wire         cmd_credit,
    output wire         rsp_valid,
    output wire [63:0]  rsp_data,
    input  wire         rsp_credit,
    output wire         ord_valid,
    output wire [127:0] ord_data,
    input  wire         ord_ready,
    output wire         sts_ready,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Chains are stitched in the layout
    assign scan_out = 16'd0;

    wire ready;

    assign sts_ready = ready;

    // ------------------------------------------------------------------------
    // Fire lanes
    // ------------------------------------------------------------------------

    wire [3:0]   fire_valid  = {fire3_valid, fire2_valid, fire1_valid, fire0_valid};
    wire [539:0] fire_data   = {fire3_data, fire2_data, fire1_data, fire0_data};
    wire [3:0]   fire_pop;
    wire [3:0]   fire_credit;
    wire [3:0]   head_valid;
    wire [539:0] head_data;

    assign fire0_credit = fire_credit[0];
    assign fire1_credit = fire_credit[1];
    assign fire2_credit = fire_credit[2];
    assign fire3_credit = fire_credit[3];

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_fire
            stb_link_fire_queue u_queue (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en (scan_en),
                .fire_valid (fire_valid[lane]),
                .fire_data  (fire_data[lane * 135 +: 135]),
                .pop        (fire_pop[lane]),
                .head_valid (head_valid[lane]),
                .head_data  (head_data[lane * 135 +: 135]),
                .credit     (fire_credit[lane])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Admission and release
    // ------------------------------------------------------------------------

    wire         a_valid;
    wire [1:0]   a_lane;
    wire [134:0] a_data;
    wire         a_flag;
    wire         b_valid;
    wire [1:0]   b_lane;
    wire         b_oco;
    wire [2:0]   ord_held;
    wire [2:0]   cancel_held;
    wire [2:0]   closed_held;

    stb_link_merge u_merge (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en (scan_en),
        .enable     (ready),
        .head_valid (head_valid),
        .head_data  (head_data),
        .b_valid    (b_valid),
        .b_oco      (b_oco),
        .ord_held   (ord_held),
        .rsp_held   (cancel_held),
        .pop        (fire_pop),
        .a_valid    (a_valid),
        .a_lane     (a_lane),
        .a_data     (a_data)
    );

    wire         release_valid;
    wire [9:0]   release_group;
    wire         order_valid;
    wire [127:0] order_data;
    wire         cancel_valid;
    wire [63:0]  cancel_data;

    stb_link_release u_release (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en (scan_en),
        .a_valid       (a_valid),
        .a_lane        (a_lane),
        .a_data        (a_data),
        .a_flag        (a_flag),
        .b_valid       (b_valid),
        .b_lane        (b_lane),
        .b_oco         (b_oco),
        .release_valid (release_valid),
        .release_group (release_group),
        .order_valid   (order_valid),
        .order_data    (order_data),
        .cancel_valid  (cancel_valid),
        .cancel_data   (cancel_data)
    );

    stb_link_ord_out u_ord_out (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en (scan_en),
        .order_valid (order_valid),
        .order_data  (order_data),
        .ord_ready   (ord_ready),
        .ord_valid   (ord_valid),
        .ord_data    (ord_data),
        .ord_held    (ord_held)
    );

    // ------------------------------------------------------------------------
    // Group flags
    // ------------------------------------------------------------------------

    wire        bank_valid;
    wire [9:0]  bank_group;
    wire        owed;
    wire        free;
    wire [9:0]  lookup_group;
    wire        lookup_flag;
    wire [4:0]  scan_block;
    wire [31:0] scan_owed;

    stb_link_flags u_flags (
        .clk             (clk),
        .rst_n           (rst_n),
        .release_valid   (release_valid),
        .release_group   (release_group),
        .bank_valid      (bank_valid),
        .bank_group      (bank_group),
        .bank_owed       (owed),
        .bank_free       (free),
        .fire_group      (a_data[86:77]),
        .fire_flag       (a_flag),
        .lookup_group    (lookup_group),
        .lookup_flag     (lookup_flag),
        .scan_block      (scan_block),
        .scan_owed       (scan_owed)
    );

    wire       visit_valid;
    wire [9:0] visit_group;
    wire       visit_take;

    stb_link_scan u_scan (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (ready),
        .scan_owed   (scan_owed),
        .scan_block  (scan_block),
        .take        (visit_take),
        .visit_valid (visit_valid),
        .visit_group (visit_group)
    );

    // ------------------------------------------------------------------------
    // Control lane
    // ------------------------------------------------------------------------

    wire [3:0]  ctl_credit;
    wire        ca_take;
    wire        ca_valid;
    wire [2:0]  ca_op;
    wire [9:0]  ca_group;
    wire        ca_leg;
    wire [1:0]  ca_shard;
    wire [5:0]  ca_row;
    wire        ca_side;
    wire [8:0]  ca_index;
    wire [23:0] free_handle;

    assign ctl0_credit = ctl_credit[0];
    assign ctl1_credit = ctl_credit[1];
    assign ctl2_credit = ctl_credit[2];
    assign ctl3_credit = ctl_credit[3];

    stb_link_control u_control (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en (scan_en),
        .enable      (ready),
        .ctl_valid   ({ctl3_valid, ctl2_valid, ctl1_valid, ctl0_valid}),
        .ctl_data    ({ctl3_data, ctl2_data, ctl1_data, ctl0_data}),
        .ctl_credit  (ctl_credit),
        .cmd_valid   (cmd_valid),
        .cmd_data    (cmd_data),
        .cmd_credit  (cmd_credit),
        .take        (ca_take),
        .ca_valid    (ca_valid),
        .ca_op       (ca_op),
        .ca_group    (ca_group),
        .ca_leg      (ca_leg),
        .ca_shard    (ca_shard),
        .ca_row      (ca_row),
        .ca_side     (ca_side),
        .ca_index    (ca_index),
        .free_valid  (free),
        .free_group  (bank_group),
        .free_handle (free_handle)
    );

    // ------------------------------------------------------------------------
    // Group words and cancels
    // ------------------------------------------------------------------------

    wire [3:0]   cxl_valid;
    wire [107:0] cxl_data;
    wire         closed_valid;
    wire [33:0]  closed_data;

    assign cxl0_valid = cxl_valid[0];
    assign cxl1_valid = cxl_valid[1];
    assign cxl2_valid = cxl_valid[2];
    assign cxl3_valid = cxl_valid[3];
    assign cxl0_data  = cxl_data[26:0];
    assign cxl1_data  = cxl_data[53:27];
    assign cxl2_data  = cxl_data[80:54];
    assign cxl3_data  = cxl_data[107:81];

    stb_link_bank u_bank (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .ready         (ready),
        .ca_valid      (ca_valid),
        .ca_op         (ca_op),
        .ca_group      (ca_group),
        .ca_leg        (ca_leg),
        .ca_shard      (ca_shard),
        .ca_row        (ca_row),
        .ca_side       (ca_side),
        .ca_index      (ca_index),
        .ca_take       (ca_take),
        .visit_valid   (visit_valid),
        .visit_group   (visit_group),
        .visit_take    (visit_take),
        .cxd_valid     ({cxd3_valid, cxd2_valid, cxd1_valid, cxd0_valid}),
        .cxd_data      ({cxd3_data, cxd2_data, cxd1_data, cxd0_data}),
        .fire_arrived  (fire_valid),
        .decided_valid (b_valid),
        .decided_lane  (b_lane),
        .cxl_valid     (cxl_valid),
        .cxl_data      (cxl_data),
        .lookup_group  (lookup_group),
        .lookup_flag   (lookup_flag),
        .release_valid (release_valid),
        .release_group (release_group),
        .s2_valid      (bank_valid),
        .s2_group      (bank_group),
        .owed          (owed),
        .free          (free),
        .free_handle   (free_handle),
        .closed_held   (closed_held),
        .closed_valid  (closed_valid),
        .closed_data   (closed_data)
    );

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------

    stb_link_rsp_out u_rsp_out (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en (scan_en),
        .cancel_valid (cancel_valid),
        .cancel_data  (cancel_data),
        .closed_valid (closed_valid),
        .closed_data  (closed_data),
        .rsp_credit   (rsp_credit),
        .rsp_valid    (rsp_valid),
        .rsp_data     (rsp_data),
        .cancel_held  (cancel_held),
        .closed_held  (closed_held)
    );

endmodule
