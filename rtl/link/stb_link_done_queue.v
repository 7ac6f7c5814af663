// ============================================================================
// stb_link_done_queue.v    Cancel-done queue held behind undecided fires
// ============================================================================

module stb_link_done_queue (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       fire_arrived,
    input  wire       fire_decided,
    input  wire       push,
    input  wire [9:0] push_group,
    input  wire       pop,
    output wire       head_valid,
    output wire       head_ready,
    output wire [9:0] head_group,
    output reg  [2:0] count
);

    // Each entry counts the fires of its lane that had reached the link by
    // the cycle of its arrival and were still undecided, and may leave only
    // once all of them have passed the release decision. A lane holds at
    // most 10 undecided fires: 8 queued, one in A and one in B.
    reg  [3:0] undecided;
    wire [3:0] undecided_next = undecided + {3'd0, fire_arrived} - {3'd0, fire_decided};

    reg  [3:0]  waits [0:3];
    wire [39:0] entries;
    reg  [1:0]  write_ptr;
    reg  [1:0]  read_ptr;

    assign head_valid = (count != 3'd0);
    assign head_ready = (waits[read_ptr] == 4'd0);
    assign head_group = entries[read_ptr * 10 +: 10];

    // Entries

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
            localparam [1:0] SLOT = slot;
            wire             entry_clk;
            reg  [9:0]       data;

            stb_clock_gate u_gate (
                .clk       (clk),
                .enable    (push && (write_ptr == SLOT)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= push_group;
            end

            assign entries[slot * 10 +: 10] = data;
        end
    endgenerate

    // Wait counts
    integer entry;

    always @(posedge clk) begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (!rst_n) begin
                waits[entry] <= 4'd0;
            end else if (push && (write_ptr == entry[1:0])) begin
                waits[entry] <= undecided_next;
            end else if (fire_decided && (waits[entry] != 4'd0)) begin
                waits[entry] <= waits[entry] - 4'd1;
            end
        end
    end

    // Pointers and counts
    always @(posedge clk) begin
        if (!rst_n) begin
            undecided <= 4'd0;
            write_ptr <= 2'd0;
            read_ptr  <= 2'd0;
            count     <= 3'd0;
        end else begin
            undecided <= undecided_next;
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
