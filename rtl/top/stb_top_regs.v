// ============================================================================
// stb_top_regs.v    Core registers and core half of the bridge
// ============================================================================

module stb_top_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ready_rst_n,
    input  wire        partition_ready,

    input  wire        bus_request,
    input  wire [5:0]  bus_address,
    input  wire        bus_write,
    input  wire [31:0] bus_write_data,
    output reg         core_ack,
    output reg  [31:0] core_read_data,
    output reg         core_ready,

    output reg         enable,
    output wire        seq_load,
    output wire [37:0] seq_load_value,
    input  wire [37:0] seq_count,
    input  wire        seq_saturated,

    input  wire [3:0]  update_event,
    input  wire [3:0]  oco_event,
    input  wire [3:0]  reject_event,
    input  wire        ord_valid,
    input  wire        ord_ready,
    input  wire [1:0]  ord_shard
);

    localparam [5:0] WORD_CTRL   = 6'd1;
    localparam [5:0] WORD_STATUS = 6'd2;
    localparam [5:0] WORD_SEQ_LO = 6'd3;
    localparam [5:0] WORD_SEQ_HI = 6'd4;

    // ------------------------------------------------------------------------
    // Request from the bus half
    // ------------------------------------------------------------------------

    wire request_seen;

    stb_sync u_request_sync (
        .clk      (clk),
        .async_in (bus_request),
        .sync_out (request_seen)
    );

    // Only a rising request is served. request_before resets to 1, so a
    // request left high across a core reset is never executed, and
    // core_ready drops on the earlier reset, so nothing is served on the
    // edge where the registers are cleared.
    reg request_before;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_before <= 1'b1;
        end else begin
            request_before <= request_seen;
        end
    end

    wire serve = request_seen & ~request_before & core_ready;
    wire write = serve & bus_write;

    always @(posedge clk) begin
        if (!ready_rst_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= partition_ready;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            core_ack <= 1'b0;
        end else if (serve) begin
            core_ack <= 1'b1;
        end else if (!request_seen) begin
            core_ack <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Control and sequence registers
    // ------------------------------------------------------------------------

    reg [5:0] seq_high_stage;

    always @(posedge clk) begin
        if (!rst_n) begin
            enable         <= 1'b1;
            seq_high_stage <= 6'b0;
        end else begin
            if (write && (bus_address == WORD_CTRL)) begin
                enable <= bus_write_data[0];
            end
            if (write && (bus_address == WORD_SEQ_HI)) begin
                seq_high_stage <= bus_write_data[5:0];
            end
        end
    end

    assign seq_load       = write & (bus_address == WORD_SEQ_LO);
    assign seq_load_value = {seq_high_stage, bus_write_data};

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    reg       order_taken;
    reg [1:0] order_shard;
    reg [3:0] update_taken;

    always @(posedge clk) begin
        if (!rst_n) begin
            order_taken  <= 1'b0;
            update_taken <= 4'b0;
        end else begin
            order_taken  <= ord_valid & ord_ready;
            update_taken <= update_event;
        end
    end

    always @(posedge clk) begin
        order_shard <= ord_shard;
    end

    wire [3:0]  fire_event = (4'b0001 << order_shard) & {4{order_taken}};
    wire [15:0] event_flag;

    // Counter n is shard n / 4, kind n % 4 (updates, fires, OCO, rejects)
    genvar shard;
    generate
        for (shard = 0; shard < 4; shard = shard + 1) begin : g_event
            assign event_flag[shard * 4 + 0] = update_taken[shard];
            assign event_flag[shard * 4 + 1] = fire_event[shard];
            assign event_flag[shard * 4 + 2] = oco_event[shard];
            assign event_flag[shard * 4 + 3] = reject_event[shard];
        end
    endgenerate

    reg [31:0] counter [0:15];
    integer    index;

    always @(posedge clk) begin
        for (index = 0; index < 16; index = index + 1) begin
            if (!rst_n) begin
                counter[index] <= 32'b0;
            end else if (event_flag[index]) begin
                counter[index] <= counter[index] + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    wire [3:0] counter_index = bus_address[3:0] - 4'd8;
    reg [31:0] read_value;

    always @(*) begin
        case (bus_address)
            WORD_CTRL   : read_value = {31'b0, enable};
            WORD_STATUS : read_value = {30'b0, seq_saturated, core_ready};
            WORD_SEQ_LO : read_value = seq_count[31:0];
            WORD_SEQ_HI : read_value = {26'b0, seq_count[37:32]};
            default     : read_value = counter[counter_index];
        endcase
    end

    always @(posedge clk) begin
        if (serve) begin
            core_read_data <= read_value;
        end
    end

endmodule
