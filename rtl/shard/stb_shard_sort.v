// ============================================================================
// stb_shard_sort.v    Fire ordering buffer and fire lane
// ============================================================================

module stb_shard_sort #(
    parameter SLOTS = 8
) (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,

    input  wire           entry_valid,
    input  wire           entry_last,
    input  wire [37:0]    entry_seq,
    input  wire [96:0]    entry_data,
    input  wire           claim,
    output wire           room,

    output reg            fire_valid,
    output reg  [134:0]   fire_data,
    input  wire           fire_credit,
    output reg  [7:0]     sent
);

    // One batch plus the three reads in flight, so that the next batch is
    // read while the last one drains and the lane stays busy.
    localparam CAP = 2 * SLOTS + 3;
    localparam TAG = 5;
    localparam KEY = 2 + 38 + TAG;

    // ------------------------------------------------------------------------
    // Claims and credits
    // ------------------------------------------------------------------------

    reg  [4:0]  claimed;
    reg  [3:0]  credits;
    wire        drain;

    always @(posedge clk) begin
        if (!rst_n) begin
            claimed <= 5'd0;
            credits <= 4'd8;
        end else begin
            claimed <= claimed + {4'd0, claim} - {4'd0, drain};
            credits <= credits + {3'd0, fire_credit} - {3'd0, drain};
        end
    end

    assign room = (claimed < CAP[4:0]);

    // ------------------------------------------------------------------------
    // Data slots
    // ------------------------------------------------------------------------

    // Entry data stays in the slot it arrived in. Only the keys (valid,
    // open, sequence and slot number) move.
    reg  [CAP-1:0]      data_free;
    reg  [TAG-1:0]      free_slot;
    wire [97*CAP-1:0]   data_slots;
    wire [KEY*CAP-1:0]  keys;
    wire [TAG-1:0]      head_slot = keys[TAG-1:0];
    integer             slot;

    always @* begin
        free_slot = {TAG{1'b0}};
        for (slot = CAP - 1; slot >= 0; slot = slot - 1) begin
            if (data_free[slot]) begin
                free_slot = slot[TAG-1:0];
            end
        end
    end

    reg  [CAP-1:0]      fill_mask;
    reg  [CAP-1:0]      empty_mask;

    always @* begin
        for (slot = 0; slot < CAP; slot = slot + 1) begin
            fill_mask[slot]  = entry_valid & (free_slot == slot[TAG-1:0]);
            empty_mask[slot] = drain & (head_slot == slot[TAG-1:0]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            data_free <= {CAP{1'b1}};
        end else begin
            data_free <= (data_free & ~fill_mask) | empty_mask;
        end
    end

    genvar i;
    generate
        for (i = 0; i < CAP; i = i + 1) begin : g_data
            wire                  slot_clk;
            reg  [96:0]           data;

            stb_clock_gate u_gate (
                .clk       (clk),
                .enable    (fill_mask[i]),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                data <= entry_data;
            end

            assign data_slots[97*i +: 97] = data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Keys
    // ------------------------------------------------------------------------

    // Keys are kept in order. Entries of complete batches come first, and
    // the open batch follows in ascending sequence. A new entry goes in front
    // of every open entry with a larger sequence, found by one compare per
    // position, and the head leaves once its batch is complete.
    wire [KEY-1:0]  new_key = {1'b1, ~entry_last, entry_seq, free_slot};
    wire [CAP:0]    behind;

    assign drain       = keys[KEY-1] & ~keys[KEY-2] & (credits != 4'd0);
    assign behind[CAP] = 1'b1;

    generate
        for (i = 0; i < CAP; i = i + 1) begin : g_key
            reg  [KEY-1:0]  key;
            wire [KEY-1:0]  lower;
            wire [KEY-1:0]  upper;
            wire            lower_behind;
            reg  [KEY-1:0]  next;

            assign behind[i] = ~key[KEY-1] | (key[KEY-2] & (key[KEY-3 -: 38] > entry_seq));

            if (i == 0) begin : g_first
                assign lower        = {KEY{1'b0}};
                assign lower_behind = 1'b0;
            end else begin : g_next
                assign lower        = keys[KEY*(i-1) +: KEY];
                assign lower_behind = behind[i-1];
            end

            if (i == CAP - 1) begin : g_last
                assign upper = {KEY{1'b0}};
            end else begin : g_more
                assign upper = keys[KEY*(i+1) +: KEY];
            end

            always @* begin
                if (entry_valid & ~drain) begin
                    next = behind[i] ? (lower_behind ? lower : new_key) : key;
                end else if (entry_valid & drain) begin
                    next = behind[i] ? key : (behind[i+1] ? new_key : upper);
                end else if (drain) begin
                    next = upper;
                end else begin
                    next = key;
                end
            end

            // The last entry of a batch closes every open entry
            always @(posedge clk) begin
                if (!rst_n) begin
                    key[KEY-1:KEY-2] <= 2'b00;
                end else begin
                    key[KEY-1]       <= next[KEY-1];
                    key[KEY-2]       <= next[KEY-2] & ~(entry_valid & entry_last);
                end
            end

            always @(posedge clk) begin
                key[KEY-3:0] <= next[KEY-3:0];
            end

            assign keys[KEY*i +: KEY] = key;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Fire lane
    // ------------------------------------------------------------------------

    reg  [96:0]  head_data;
    wire         fire_clk;

    always @* begin
        head_data = 97'd0;
        for (slot = 0; slot < CAP; slot = slot + 1) begin
            if (head_slot == slot[TAG-1:0]) begin
                head_data = data_slots[97*slot +: 97];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fire_valid <= 1'b0;
            sent       <= 8'd0;
        end else begin
            fire_valid <= drain;
            sent       <= sent + {7'd0, fire_valid};
        end
    end

    stb_clock_gate u_fire_gate (
        .clk       (clk),
        .enable    (drain),
        .scan_en   (scan_en),
        .gated_clk (fire_clk)
    );

    always @(posedge fire_clk) begin
        fire_data <= {head_data[96:88], keys[KEY-3 -: 38], head_data[87:0]};
    end

endmodule
