// ============================================================================
// stb_link_close_queue.v    CLOSE queue ordered behind earlier control messages
// ============================================================================

module stb_link_close_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push,
    input  wire [33:0] push_data,
    input  wire [15:0] ahead,
    input  wire [3:0]  lane_popped,
    input  wire        pop,
    output wire        head_valid,
    output wire        head_ready,
    output wire [33:0] head_data,
    output reg         credit
);

    // Each entry counts, per control lane, the messages that were queued
    // ahead of it when it arrived, and may leave only once all have left.
    // The counts follow the registered pops (the credit pulses), so a pop in
    // the cycle of a push is still in the snapshot and leaves it one cycle
    // later, and the arbiter's grant stays out of this logic.
    reg [3:0]  waits   [0:15];
    wire [135:0] entries;
    reg [1:0]  write_ptr;
    reg [1:0]  read_ptr;
    reg [2:0]  count;

    assign head_valid = (count != 3'd0);
    assign head_data  = entries[read_ptr * 34 +: 34];
    assign head_ready = (waits[{read_ptr, 2'd0}] == 4'd0) && (waits[{read_ptr, 2'd1}] == 4'd0) && (waits[{read_ptr, 2'd2}] == 4'd0) && (waits[{read_ptr, 2'd3}] == 4'd0);

    // Entries

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
            localparam [1:0] SLOT = slot;
            wire             entry_clk;
            reg  [33:0]      data;

            stb_clock_gate u_gate (
                .clk       (clk),
                .enable    (push && (write_ptr == SLOT)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= push_data;
            end

            assign entries[slot * 34 +: 34] = data;
        end
    endgenerate

    // Wait counts
    integer entry;
    integer lane;

    always @(posedge clk) begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (!rst_n) begin
                    waits[entry * 4 + lane] <= 4'd0;
                end else if (push && (write_ptr == entry[1:0])) begin
                    waits[entry * 4 + lane] <= ahead[lane * 4 +: 4];
                end else if (lane_popped[lane] && (waits[entry * 4 + lane] != 4'd0)) begin
                    waits[entry * 4 + lane] <= waits[entry * 4 + lane] - 4'd1;
                end
            end
        end
    end

    // Pointers and count
    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
            read_ptr  <= 2'd0;
            count     <= 3'd0;
            credit    <= 1'b0;
        end else begin
            credit <= pop;
            if (push) begin
                write_ptr <= write_ptr + 2'd1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 2'd1;
            end
            if (push && !pop) begin
                count <= count + 3'd1;
            end else if (pop && !push) begin
                count <= count - 3'd1;
            end
        end
    end

endmodule
