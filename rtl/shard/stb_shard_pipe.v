// ============================================================================
// stb_shard_pipe.v    Issue, row read, compare and response stages
// ============================================================================

module stb_shard_pipe #(
    parameter SLOTS = 8
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    // Queue heads
    input  wire                  upd_head_valid,
    input  wire [47:0]           upd_head,
    output wire                  upd_pop,
    input  wire                  cmd_head_valid,
    input  wire [147:0]          cmd_head,
    output wire                  cmd_pop,
    input  wire                  cxl_head_valid,
    input  wire [26:0]           cxl_head,
    output wire                  cxl_pop,

    // Store command port
    output wire                  store_enable,
    output wire                  store_write,
    output wire [8:0]            store_index,
    output wire [127:0]          store_write_data,
    input  wire [23:0]           entry_handle,
    input  wire [9:0]            entry_group,
    input  wire                  entry_oco,
    input  wire                  entry_leg,
    input  wire                  alloc_valid,
    input  wire [8:0]            alloc_index,
    input  wire                  store_has_free,
    output wire                  alloc_take,
    output reg                   release_valid,
    output reg  [8:0]            release_index,

    // Fire path
    input  wire                  fire_read,
    input  wire                  fire_read_bank,
    input  wire [2:0]            batch_count,
    output wire                  batch_write,
    output wire [2*SLOTS*9-1:0]  batch_indices,
    output wire [2*SLOTS-1:0]    batch_mask,
    input  wire [7:0]            fires_decided,
    input  wire [7:0]            fires_sent,

    // Lanes
    output reg                   rsp_valid,
    output wire [63:0]           rsp_data,
    input  wire                  rsp_credit,
    output reg                   ctl_valid,
    output wire [28:0]           ctl_data,
    input  wire                  ctl_credit,
    output reg                   cxd_valid,
    output reg  [11:0]           cxd_data,
    output reg                   sts_ready
);

    localparam BITS = 32 * SLOTS;

    // ------------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------------

    reg  [5:0]   sweep_row;
    wire         sweep_active = ~sts_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_row <= 6'd0;
            sts_ready <= 1'b0;
        end else begin
            sweep_row <= sweep_row + {5'd0, sweep_active};
            if (sweep_row == 6'd63) begin
                sts_ready <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    reg          write_back_buy;
    reg          write_back_sell;
    reg  [2:0]   rsp_credits;
    reg  [3:0]   ctl_credits;
    reg          prefer_cmd;

    reg          rd_valid;
    reg          rd_update;
    reg          rd_place;
    reg          rd_alloc;
    reg          rd_cancel;
    reg          rd_xcancel;
    reg  [5:0]   rd_row;
    reg          cmp_valid;
    reg          cmp_update;
    reg          cmp_place;
    reg          cmp_alloc;
    reg          cmp_cancel;
    reg          cmp_xcancel;
    reg  [5:0]   cmp_row;

    // Command head fields
    wire         cmd_cancel      = cmd_head[0];
    wire [5:0]   cmd_row         = cmd_head[6:1];
    wire         cmd_side        = cmd_head[7];
    wire         cmd_type        = cmd_head[8];
    wire [19:0]  cmd_stop        = cmd_head[28:9];
    wire [8:0]   cmd_index       = cmd_head[17:9];
    wire [19:0]  cmd_limit       = cmd_head[48:29];
    wire [23:0]  cmd_qty         = cmd_head[72:49];
    wire [23:0]  cmd_handle      = cmd_head[96:73];
    wire         cmd_oco         = cmd_head[97];
    wire [9:0]   cmd_group       = cmd_head[107:98];
    wire         cmd_leg         = cmd_head[108];
    wire         cmd_flag        = cmd_head[109];
    wire [37:0]  cmd_seq         = cmd_head[147:110];

    // Update head fields
    wire [5:0]   upd_row         = upd_head[5:0];
    wire         upd_buy_valid   = upd_head[6];
    wire [19:0]  upd_buy_price   = upd_head[26:7];
    wire         upd_sell_valid  = upd_head[27];
    wire [19:0]  upd_sell_price  = upd_head[47:28];

    // The fire path reads its bank first, so that a steady command stream
    // never starves the fire lane.
    wire         cmd_uses_store  = cmd_cancel | alloc_valid;
    wire         cmd_bank        = cmd_cancel ? cmd_index[8] : alloc_index[8];
    wire         cmd_bank_free   = ~cmd_uses_store | ~fire_read | (fire_read_bank != cmd_bank);
    wire         cxl_bank_free   = ~fire_read | (fire_read_bank != cxl_head[15]);
    wire         rsp_open        = (rsp_credits != 3'd0);
    wire         ctl_open        = (ctl_credits != 4'd0) | ~(cmd_cancel | cmd_oco);
    // An entry comes back from the compare stage, through release_valid, when
    // a placement holding one is refused for a full row or a client or link
    // cancel removes a trigger; it reaches the candidate register about four
    // cycles after that command issued. While such an entry may be on its way
    // back, a placement that finds no candidate and an empty free map waits
    // for it rather than issue without an entry.
    wire         entry_returning = (rd_place & rd_alloc) | (cmp_place & cmp_alloc)
                                 | rd_cancel | rd_xcancel | cmp_cancel | cmp_xcancel
                                 | release_valid;
    wire         alloc_ready     = cmd_cancel | alloc_valid | (~store_has_free & ~entry_returning);
    wire [2:0]   in_flight       = {2'b00, rd_update} + {2'b00, cmp_update};
    wire         batch_room      = ({1'b0, batch_count} + {1'b0, in_flight}) < 4'd4;

    wire         slot_open       = ~sweep_active & ~write_back_buy & ~write_back_sell;
    wire         cxl_ready       = cxl_head_valid & rsp_open & cxl_bank_free;
    wire         cmd_ready       = cmd_head_valid & rsp_open & ctl_open & alloc_ready & cmd_bank_free;
    wire         upd_ready       = upd_head_valid & batch_room;

    // Link cancels go first, then updates and commands take turns
    wire         grant_cxl       = slot_open & cxl_ready;
    wire         grant_cmd       = slot_open & ~cxl_ready & cmd_ready & (prefer_cmd | ~upd_ready);
    wire         grant_upd       = slot_open & ~cxl_ready & upd_ready & (~prefer_cmd | ~cmd_ready);
    wire         grant           = grant_cxl | grant_cmd | grant_upd;
    wire         grant_place     = grant_cmd & ~cmd_cancel;

    assign upd_pop    = grant_upd;
    assign cmd_pop    = grant_cmd;
    assign cxl_pop    = grant_cxl;
    assign alloc_take = grant_place & alloc_valid;

    wire [5:0]   issue_row = grant_cxl ? cxl_head[5:0] : (grant_cmd ? cmd_row : upd_row);

    // Store access
    assign store_enable     = grant_cxl | (grant_cmd & cmd_uses_store);
    assign store_write      = grant_place;
    assign store_index      = grant_cxl ? cxl_head[15:7] : (cmd_cancel ? cmd_index : alloc_index);
    assign store_write_data = {1'b0, cmd_flag, cmd_row, cmd_type, cmd_side, cmd_seq, cmd_leg, cmd_oco, cmd_group, cmd_handle, cmd_qty, cmd_limit & {20{cmd_type}}};

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    reg          rsp_return;
    reg          ctl_return;
    wire         rsp_take = grant_cxl | grant_cmd;
    wire         ctl_take = grant_cmd & (cmd_cancel | cmd_oco);

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_credits <= 3'd4;
            ctl_credits <= 4'd8;
            prefer_cmd  <= 1'b0;
        end else begin
            rsp_credits <= rsp_credits + {2'd0, rsp_credit} + {2'd0, rsp_return} - {2'd0, rsp_take};
            ctl_credits <= ctl_credits + {3'd0, ctl_credit} + {3'd0, ctl_return} - {3'd0, ctl_take};
            if (grant_upd) begin
                prefer_cmd <= 1'b1;
            end else if (grant_cmd) begin
                prefer_cmd <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Row read stage
    // ------------------------------------------------------------------------

    reg          rd_side;
    reg          rd_buy_valid;
    reg  [19:0]  rd_buy_price;
    reg          rd_sell_valid;
    reg  [19:0]  rd_sell_price;
    reg  [8:0]   rd_index;
    reg  [23:0]  rd_handle;
    reg          rd_oco;
    reg  [9:0]   rd_group;
    reg          rd_leg;
    reg          rd_from_cmp;
    reg          rd_from_prev;

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_valid   <= 1'b0;
            rd_update  <= 1'b0;
            rd_place   <= 1'b0;
            rd_cancel  <= 1'b0;
            rd_xcancel <= 1'b0;
        end else begin
            rd_valid   <= grant;
            rd_update  <= grant_upd;
            rd_place   <= grant_place;
            rd_cancel  <= grant_cmd & cmd_cancel;
            rd_xcancel <= grant_cxl;
        end
    end

    // Only updates carry a reference, so other operations cross nothing
    always @(posedge clk) begin
        rd_row        <= issue_row;
        rd_side       <= grant_cxl ? cxl_head[6] : cmd_side;
        rd_buy_valid  <= grant_upd & upd_buy_valid;
        rd_buy_price  <= grant_upd ? upd_buy_price : cmd_stop;
        rd_sell_valid <= grant_upd & upd_sell_valid;
        rd_sell_price <= upd_sell_price;
        rd_index      <= store_index;
        rd_alloc      <= alloc_valid;
        rd_handle     <= cmd_handle;
        rd_oco        <= cmd_oco;
        rd_group      <= grant_cxl ? cxl_head[25:16] : cmd_group;
        rd_leg        <= grant_cxl ? cxl_head[26] : cmd_leg;
        rd_from_cmp   <= rd_valid & (rd_row == issue_row);
        rd_from_prev  <= cmp_valid & (cmp_row == issue_row);
    end

    // ------------------------------------------------------------------------
    // Row SRAMs
    // ------------------------------------------------------------------------

    reg  [5:0]    prev_row;
    reg  [BITS-1:0] prev_buy;
    reg  [BITS-1:0] prev_sell;
    wire [255:0]  buy_read;
    wire [255:0]  sell_read;
    wire [5:0]    row_address = sweep_active ? sweep_row : ((write_back_buy | write_back_sell) ? prev_row : issue_row);
    wire [255:0]  buy_write;
    wire [255:0]  sell_write;

    // The sweep writes zero, and slots past SLOTS are always zero
    generate
        if (SLOTS < 8) begin : g_pad
            assign buy_write  = {{(256-BITS){1'b0}}, prev_buy & {BITS{~sweep_active}}};
            assign sell_write = {{(256-BITS){1'b0}}, prev_sell & {BITS{~sweep_active}}};
        end else begin : g_full
            assign buy_write  = prev_buy & {BITS{~sweep_active}};
            assign sell_write = prev_sell & {BITS{~sweep_active}};
        end
    endgenerate

    stb_ram_row u_row_buy (
        .clk        (clk),
        .enable     (sweep_active | write_back_buy | grant),
        .write      (sweep_active | write_back_buy),
        .address    (row_address),
        .write_data (buy_write),
        .read_data  (buy_read)
    );

    stb_ram_row u_row_sell (
        .clk        (clk),
        .enable     (sweep_active | write_back_sell | grant),
        .write      (sweep_active | write_back_sell),
        .address    (row_address),
        .write_data (sell_write),
        .read_data  (sell_read)
    );

    // ------------------------------------------------------------------------
    // Compare stage registers
    // ------------------------------------------------------------------------

    reg          cmp_side;
    reg          cmp_buy_valid;
    reg  [19:0]  cmp_buy_price;
    reg          cmp_sell_valid;
    reg  [19:0]  cmp_sell_price;
    reg  [8:0]   cmp_index;
    reg  [23:0]  cmp_handle;
    reg          cmp_oco;
    reg  [9:0]   cmp_group;
    reg          cmp_leg;
    reg  [BITS-1:0] buy_row;
    reg  [BITS-1:0] sell_row;
    wire [BITS-1:0] buy_next;
    wire [BITS-1:0] sell_next;
    wire         row_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            cmp_valid   <= 1'b0;
            cmp_update  <= 1'b0;
            cmp_place   <= 1'b0;
            cmp_cancel  <= 1'b0;
            cmp_xcancel <= 1'b0;
        end else begin
            cmp_valid   <= rd_valid;
            cmp_update  <= rd_update;
            cmp_place   <= rd_place;
            cmp_cancel  <= rd_cancel;
            cmp_xcancel <= rd_xcancel;
        end
    end

    always @(posedge clk) begin
        cmp_row        <= rd_row;
        cmp_side       <= rd_side;
        cmp_buy_valid  <= rd_buy_valid;
        cmp_buy_price  <= rd_buy_price;
        cmp_sell_valid <= rd_sell_valid;
        cmp_sell_price <= rd_sell_price;
        cmp_index      <= rd_index;
        cmp_alloc      <= rd_alloc;
        cmp_handle     <= rd_handle;
        cmp_oco        <= rd_oco;
        cmp_group      <= rd_group;
        cmp_leg        <= rd_leg;
    end

    stb_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (rd_valid),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
    );

    // Forwarding: the operation now in compare is newest, then the one
    // whose result waits for write-back, then the SRAM
    always @(posedge row_clk) begin
        buy_row  <= rd_from_cmp ? buy_next : (rd_from_prev ? prev_buy : buy_read[BITS-1:0]);
        sell_row <= rd_from_cmp ? sell_next : (rd_from_prev ? prev_sell : sell_read[BITS-1:0]);
    end

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    wire              handle_match = (entry_handle == cmp_handle);
    wire              leg_match    = entry_oco & (entry_group == cmp_group) & (entry_leg == cmp_leg);
    wire              entry_match  = cmp_cancel ? handle_match : leg_match;
    wire              any_cancel   = cmp_cancel | cmp_xcancel;
    wire              remove_buy   = any_cancel & ~cmp_side & entry_match;
    wire              remove_sell  = any_cancel & cmp_side & entry_match;
    wire              insert_buy   = cmp_place & ~cmp_side & cmp_alloc;
    wire              insert_sell  = cmp_place & cmp_side & cmp_alloc;
    wire [SLOTS-1:0]  buy_crossed;
    wire [SLOTS-1:0]  sell_crossed;
    wire              buy_full;
    wire              sell_full;
    wire              buy_present;
    wire              sell_present;

    stb_shard_row #(
        .SLOTS (SLOTS),
        .SELL  (0)
    ) u_buy (
        .row_in       (buy_row),
        .ref_valid    (cmp_buy_valid),
        .ref_price    (cmp_buy_price),
        .insert       (insert_buy),
        .insert_stop  (cmp_buy_price),
        .insert_index (cmp_index),
        .remove       (remove_buy),
        .remove_index (cmp_index),
        .row_out      (buy_next),
        .crossed      (buy_crossed),
        .full         (buy_full),
        .present      (buy_present)
    );

    stb_shard_row #(
        .SLOTS (SLOTS),
        .SELL  (1)
    ) u_sell (
        .row_in       (sell_row),
        .ref_valid    (cmp_sell_valid),
        .ref_price    (cmp_sell_price),
        .insert       (insert_sell),
        .insert_stop  (cmp_buy_price),
        .insert_index (cmp_index),
        .remove       (remove_sell),
        .remove_index (cmp_index),
        .row_out      (sell_next),
        .crossed      (sell_crossed),
        .full         (sell_full),
        .present      (sell_present)
    );

    wire         full     = cmp_side ? sell_full : buy_full;
    wire         present  = cmp_side ? sell_present : buy_present;
    wire         removed  = any_cancel & present & entry_match;
    wire         accepted = cmp_place & cmp_alloc & ~full;
    wire         arm      = accepted & cmp_oco;
    wire         disarm   = cmp_cancel & removed & entry_oco;
    wire         buy_fire = |buy_crossed;
    wire         sell_fire = |sell_crossed;

    // Fired indices go out as a batch of both rows before compaction
    genvar k;
    generate
        for (k = 0; k < SLOTS; k = k + 1) begin : g_batch
            assign batch_indices[9*k +: 9]         = buy_row[32*k+20 +: 9];
            assign batch_indices[9*(SLOTS+k) +: 9] = sell_row[32*k+20 +: 9];
        end
    endgenerate

    assign batch_write = cmp_update & (buy_fire | sell_fire);
    assign batch_mask  = {sell_crossed, buy_crossed};

    // ------------------------------------------------------------------------
    // Write-back
    // ------------------------------------------------------------------------

    wire         prev_clk;

    stb_clock_gate u_prev_gate (
        .clk       (clk),
        .enable    (cmp_valid),
        .scan_en   (scan_en),
        .gated_clk (prev_clk)
    );

    always @(posedge prev_clk) begin
        prev_row  <= cmp_row;
        prev_buy  <= buy_next;
        prev_sell <= sell_next;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_back_buy  <= 1'b0;
            write_back_sell <= 1'b0;
        end else begin
            write_back_buy  <= (cmp_update & buy_fire) | (accepted & ~cmp_side) | (removed & ~cmp_side);
            write_back_sell <= (cmp_update & sell_fire) | (accepted & cmp_side) | (removed & cmp_side);
        end
    end

    // ------------------------------------------------------------------------
    // Responses, control and cancel answers
    // ------------------------------------------------------------------------

    reg  [2:0]   rsp_code;
    reg  [1:0]   rsp_reason;
    reg  [9:0]   rsp_group;
    reg  [54:0]  rsp_fields;
    reg  [27:0]  ctl_fields;
    reg          answer_valid;
    reg  [11:0]  answer_data;
    wire [23:0]  rsp_handle = cmp_xcancel ? entry_handle : cmp_handle;
    wire [8:0]   rsp_index  = (accepted | removed) ? cmp_index : 9'd0;

    always @* begin
        rsp_reason = 2'd0;
        if (cmp_place) begin
            rsp_code  = accepted ? 3'd1 : 3'd2;
            rsp_group = cmp_oco ? cmp_group : 10'd0;
            if (full) begin
                rsp_reason = 2'd1;
            end else if (!cmp_alloc) begin
                rsp_reason = 2'd2;
            end
        end else if (cmp_cancel) begin
            rsp_code  = removed ? 3'd3 : 3'd4;
            rsp_group = (removed & entry_oco) ? entry_group : 10'd0;
        end else begin
            rsp_code  = 3'd5;
            rsp_group = cmp_group;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid     <= 1'b0;
            ctl_valid     <= 1'b0;
            answer_valid  <= 1'b0;
            rsp_return    <= 1'b0;
            ctl_return    <= 1'b0;
            release_valid <= 1'b0;
        end else begin
            rsp_valid     <= cmp_place | cmp_cancel | (cmp_xcancel & removed);
            ctl_valid     <= arm | disarm;
            answer_valid  <= cmp_xcancel;
            rsp_return    <= cmp_xcancel & ~removed;
            ctl_return    <= (cmp_place & cmp_oco & ~accepted) | (cmp_cancel & ~disarm);
            release_valid <= (cmp_place & cmp_alloc & full) | removed;
        end
    end

    always @(posedge clk) begin
        rsp_fields    <= {rsp_group, rsp_reason, cmp_side, cmp_row, rsp_index, rsp_handle, rsp_code};
        ctl_fields    <= {cmp_index, cmp_side, cmp_row, arm ? cmp_leg : entry_leg, arm ? cmp_group : entry_group, disarm};
        answer_data   <= {removed, cmp_leg, cmp_group};
        release_index <= cmp_index;
    end

    // Reserved and always-zero bits are tied off outside the registers
    assign rsp_data = {4'd0, rsp_fields[54:45], 2'b00, rsp_fields[44:42], 2'b00, rsp_fields[41:3], 1'b0, rsp_fields[2:0]};
    assign ctl_data = {ctl_fields[27:1], 1'b0, ctl_fields[0]};

    // ------------------------------------------------------------------------
    // Cancel-done queue
    // ------------------------------------------------------------------------

    // A not-found answer must not overtake the fire of the leg it names, so
    // it leaves only after the fire lane has sent every fire decided before
    // its cancel's compare. In the cycle after that compare, fires_decided
    // holds exactly those. A removal waits only behind earlier answers.
    // The link's window of 4 cancels bounds the queue, so it has no full
    // check.
    wire         answer_head_valid;
    wire [19:0]  answer_head;
    wire [7:0]   answer_lead = fires_sent - answer_head[19:12];
    wire         answer_pop  = answer_head_valid & (answer_head[11] | (answer_lead < 8'd128));

    stb_shard_fifo #(
        .WIDTH (20),
        .DEPTH (4),
        .ADDR  (2)
    ) u_answer_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (answer_valid),
        .push_data  ({fires_decided, answer_data}),
        .pop        (answer_pop),
        .head_valid (answer_head_valid),
        .head_data  (answer_head)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            cxd_valid <= 1'b0;
        end else begin
            cxd_valid <= answer_pop;
        end
    end

    always @(posedge clk) begin
        cxd_data <= answer_head[11:0];
    end

endmodule
