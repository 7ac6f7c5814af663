// ============================================================================
// stb_shard_row.v    Row compare, compaction, insert and removal
// ============================================================================

module stb_shard_row #(
    parameter SLOTS = 8,
    parameter SELL  = 0
) (
    input  wire [32*SLOTS-1:0]  row_in,
    input  wire                 ref_valid,
    input  wire [19:0]          ref_price,
    input  wire                 insert,
    input  wire [19:0]          insert_stop,
    input  wire [8:0]           insert_index,
    input  wire                 remove,
    input  wire [8:0]           remove_index,
    output wire [32*SLOTS-1:0]  row_out,
    output wire [SLOTS-1:0]     crossed,
    output wire                 full,
    output wire                 present
);

    // ------------------------------------------------------------------------
    // Slot tests
    // ------------------------------------------------------------------------

    wire [SLOTS-1:0]  valid;
    wire [SLOTS-1:0]  leads;
    wire [SLOTS-1:0]  match;
    wire [SLOTS-1:0]  gone;
    wire [SLOTS-1:0]  cut;
    wire [31:0]       new_slot;
    wire              insert_now;

    assign full       = valid[SLOTS-1];
    assign present    = |match;
    assign insert_now = insert & ~full;
    assign new_slot   = {1'b1, 2'b00, insert_index, insert_stop};

    genvar k;
    genvar j;
    generate
        for (k = 0; k < SLOTS; k = k + 1) begin : g_slot
            wire [19:0]  stop  = row_in[32*k+19:32*k];
            wire [8:0]   index = row_in[32*k+28:32*k+20];

            assign valid[k] = row_in[32*k+31];
            assign match[k] = valid[k] & (index == remove_index);

            // Buy rows ascend and sell rows descend, so crossed slots are a
            // prefix. A new trigger goes behind those of equal stop price.
            if (SELL) begin : g_sell
                assign crossed[k] = ref_valid & valid[k] & (ref_price <= stop);
                assign leads[k]   = valid[k] & (stop >= insert_stop);
            end else begin : g_buy
                assign crossed[k] = ref_valid & valid[k] & (ref_price >= stop);
                assign leads[k]   = valid[k] & (stop <= insert_stop);
            end

            if (k == 0) begin : g_first
                assign gone[k] = match[k];
                assign cut[k]  = ~crossed[k];
            end else begin : g_next
                assign gone[k] = gone[k-1] | match[k];
                assign cut[k]  = crossed[k-1] & ~crossed[k];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // New row
    // ------------------------------------------------------------------------

    // cut[j] is one-hot and selects a shift by j, so compaction, removal (a
    // shift by one from the removed slot on) and the unchanged row share one
    // AND-OR per slot. All crossed leaves the row empty.
    generate
        for (k = 0; k < SLOTS; k = k + 1) begin : g_out
            wire                 prior_leads;
            wire [31:0]          prior_slot;
            wire                 keep;
            wire                 take_new;
            wire                 take_back;
            wire [32*SLOTS-1:0]  ahead_terms;
            reg  [31:0]          ahead_slot;
            integer              term;

            if (k == 0) begin : g_first
                assign prior_leads = 1'b1;
                assign prior_slot  = 32'd0;
            end else begin : g_next
                assign prior_leads = leads[k-1];
                assign prior_slot  = row_in[32*(k-1) +: 32];
            end

            assign keep      = insert_now ? leads[k] : (cut[0] & ~(remove & gone[k]));
            assign take_new  = insert_now & ~leads[k] & prior_leads;
            assign take_back = insert_now & ~prior_leads;

            for (j = 0; j < SLOTS; j = j + 1) begin : g_ahead
                if (j == 0 || k + j >= SLOTS) begin : g_none
                    assign ahead_terms[32*j +: 32] = 32'd0;
                end else if (j == 1) begin : g_one
                    assign ahead_terms[32*j +: 32] = {32{cut[j] | (remove & gone[k])}} & row_in[32*(k+j) +: 32];
                end else begin : g_more
                    assign ahead_terms[32*j +: 32] = {32{cut[j]}} & row_in[32*(k+j) +: 32];
                end
            end

            always @* begin
                ahead_slot = 32'd0;
                for (term = 0; term < SLOTS; term = term + 1) begin
                    ahead_slot = ahead_slot | ahead_terms[32*term +: 32];
                end
            end

            assign row_out[32*k +: 32] = ({32{keep}} & row_in[32*k +: 32]) | ({32{take_new}} & new_slot) | ({32{take_back}} & prior_slot) | ahead_slot;
        end
    endgenerate

endmodule
