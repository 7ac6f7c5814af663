// ============================================================================
// stb_shard_store.v    Trigger store banks and free map
// ============================================================================

module stb_shard_store (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // Command port: placement write or cancel read
    input  wire          cmd_enable,
    input  wire          cmd_write,
    input  wire [8:0]    cmd_index,
    input  wire [127:0]  cmd_write_data,
    output reg  [23:0]   entry_handle,
    output reg  [9:0]    entry_group,
    output reg           entry_oco,
    output reg           entry_leg,

    // Fire port: read for the sort buffer
    input  wire          fire_enable,
    input  wire [8:0]    fire_index,
    input  wire          fire_last,
    output reg           fire_entry_valid,
    output reg           fire_entry_last,
    output reg  [37:0]   fire_entry_seq,
    output reg  [96:0]   fire_entry_data,

    // Allocation and release
    output reg           alloc_valid,
    output reg  [8:0]    alloc_index,
    output wire          has_free,
    input  wire          alloc_take,
    input  wire          release_valid,
    input  wire [8:0]    release_index,
    input  wire          retire_valid,
    input  wire [8:0]    retire_index
);

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    // The pipe never gives both ports the same bank in one cycle.
    wire          fire_low  = fire_enable & ~fire_index[8];
    wire          fire_high = fire_enable & fire_index[8];
    wire          cmd_low   = cmd_enable & ~cmd_index[8];
    wire          cmd_high  = cmd_enable & cmd_index[8];
    wire [127:0]  low_data;
    wire [127:0]  high_data;

    stb_ram_store u_store0 (
        .clk        (clk),
        .enable     (fire_low | cmd_low),
        .write      (cmd_low & cmd_write),
        .address    (fire_low ? fire_index[7:0] : cmd_index[7:0]),
        .write_data (cmd_write_data),
        .read_data  (low_data)
    );

    stb_ram_store u_store1 (
        .clk        (clk),
        .enable     (fire_high | cmd_high),
        .write      (cmd_high & cmd_write),
        .address    (fire_high ? fire_index[7:0] : cmd_index[7:0]),
        .write_data (cmd_write_data),
        .read_data  (high_data)
    );

    // ------------------------------------------------------------------------
    // Read registers
    // ------------------------------------------------------------------------

    reg           cmd_bank;
    reg           fire_pending;
    reg           fire_pending_last;
    reg  [8:0]    fire_pending_index;
    wire [79:44]  cmd_word  = cmd_bank ? high_data[79:44] : low_data[79:44];
    wire [125:0]  fire_word = fire_pending_index[8] ? high_data[125:0] : low_data[125:0];
    wire          fire_clk;

    always @(posedge clk) begin
        cmd_bank           <= cmd_index[8];
        fire_pending_last  <= fire_last;
        fire_pending_index <= fire_index;
        entry_handle       <= cmd_word[67:44];
        entry_group        <= cmd_word[77:68];
        entry_oco          <= cmd_word[78];
        entry_leg          <= cmd_word[79];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fire_pending     <= 1'b0;
            fire_entry_valid <= 1'b0;
        end else begin
            fire_pending     <= fire_enable;
            fire_entry_valid <= fire_pending;
        end
    end

    stb_clock_gate u_fire_gate (
        .clk       (clk),
        .enable    (fire_pending),
        .scan_en   (scan_en),
        .gated_clk (fire_clk)
    );

    // Sort data: index, leg, group, oco, handle, qty, limit, type, side, row
    always @(posedge fire_clk) begin
        fire_entry_last <= fire_pending_last;
        fire_entry_seq  <= fire_word[117:80];
        fire_entry_data <= {fire_pending_index, fire_word[79], fire_word[77:68], fire_word[78], fire_word[67:44], fire_word[43:20], fire_word[19:0], fire_word[119], fire_word[118], fire_word[125:120]};
    end

    // ------------------------------------------------------------------------
    // Free map
    // ------------------------------------------------------------------------

    reg  [511:0]  free_map;

    // An idle port shifts by zero, so an unknown index still gives an empty
    // mask in a four-state simulation.
    wire [511:0]  take_mask    = {511'd0, alloc_take} << (alloc_index & {9{alloc_take}});
    wire [511:0]  release_mask = {511'd0, release_valid} << (release_index & {9{release_valid}});
    wire [511:0]  retire_mask  = {511'd0, retire_valid} << (retire_index & {9{retire_valid}});
    wire [511:0]  current_mask = {511'd0, alloc_valid} << (alloc_index & {9{alloc_valid}});

    always @(posedge clk) begin
        if (!rst_n) begin
            free_map <= {512{1'b1}};
        end else begin
            free_map <= (free_map | release_mask | retire_mask) & ~take_mask;
        end
    end

    assign has_free = |free_map;

    // ------------------------------------------------------------------------
    // Allocation candidate
    // ------------------------------------------------------------------------

    // The search masks the current candidate, so it never waits for this
    // cycle's issue decision. An untaken candidate stays while it is still the
    // lowest free entry, and the late take only steers the final mux.
    wire [511:0]  candidates = free_map & ~current_mask;
    reg  [31:0]   group_any;
    reg  [127:0]  group_lowest;
    reg  [4:0]    lowest_group;
    reg  [3:0]    lowest_bit;
    integer       group;
    integer       bit_number;

    always @* begin
        group_lowest = 128'd0;
        for (group = 0; group < 32; group = group + 1) begin
            group_any[group] = |candidates[16*group +: 16];
            for (bit_number = 15; bit_number >= 0; bit_number = bit_number - 1) begin
                if (candidates[16*group + bit_number]) begin
                    group_lowest[4*group +: 4] = bit_number[3:0];
                end
            end
        end
    end

    always @* begin
        lowest_group = 5'd0;
        for (group = 31; group >= 0; group = group - 1) begin
            if (group_any[group]) begin
                lowest_group = group[4:0];
            end
        end
        lowest_bit = group_lowest[4*lowest_group +: 4];
    end

    wire          search_valid = |group_any;
    wire [8:0]    search_index = {lowest_group, lowest_bit};
    wire          keep_current = alloc_valid & ~alloc_take & (~search_valid | (alloc_index < search_index));

    always @(posedge clk) begin
        if (!rst_n) begin
            alloc_valid <= 1'b0;
            alloc_index <= 9'd0;
        end else if (!keep_current) begin
            alloc_valid <= search_valid;
            alloc_index <= search_index;
        end
    end

endmodule
