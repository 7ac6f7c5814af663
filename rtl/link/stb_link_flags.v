// ============================================================================
// stb_link_flags.v    Released and owed-cancel bits of 1,024 groups
// ============================================================================

module stb_link_flags (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        release_valid,
    input  wire [9:0]  release_group,
    input  wire        bank_valid,
    input  wire [9:0]  bank_group,
    input  wire        bank_owed,
    input  wire        bank_free,
    input  wire [9:0]  fire_group,
    output wire        fire_flag,
    input  wire [9:0]  lookup_group,
    output wire        lookup_flag,
    input  wire [4:0]  scan_block,
    output wire [31:0] scan_owed
);

    reg [1023:0] released;
    reg [1023:0] owed;

    // ------------------------------------------------------------------------
    // Write decoders
    // ------------------------------------------------------------------------

    wire [1023:0] release_hot = release_valid ? ({{1023{1'b0}}, 1'b1} << release_group) : {1024{1'b0}};
    wire [1023:0] bank_hot    = bank_valid ? ({{1023{1'b0}}, 1'b1} << bank_group) : {1024{1'b0}};

    wire [1023:0] flag_clear = bank_free ? bank_hot : {1024{1'b0}};
    wire [1023:0] owed_set   = bank_owed ? bank_hot : {1024{1'b0}};

    // ------------------------------------------------------------------------
    // Arrays
    // ------------------------------------------------------------------------

    // A free and a release of one group on the same edge leave the flag
    // clear, because the free is ordered after that release. An owed mark
    // from a release always survives a clear from the bank.
    always @(posedge clk) begin
        if (!rst_n) begin
            released <= {1024{1'b0}};
            owed     <= {1024{1'b0}};
        end else begin
            released <= (released | release_hot) & ~flag_clear;
            owed     <= (owed & ~bank_hot) | owed_set | release_hot;
        end
    end

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------

    assign fire_flag   = released[fire_group];
    assign lookup_flag = released[lookup_group];
    assign scan_owed   = owed[{scan_block, 5'd0} +: 32];

endmodule
