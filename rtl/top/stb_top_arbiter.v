// ============================================================================
// stb_top_arbiter.v    Round-robin arbiter, one-hot grant
// ============================================================================

module stb_top_arbiter #(
    parameter COUNT = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [COUNT-1:0] request,
    input  wire             advance,
    output wire [COUNT-1:0] grant
);

    reg [COUNT-1:0] priority_onehot;

    // Requests at or above the priority position win first
    wire [COUNT-1:0] upper_mask    = ~(priority_onehot - 1'b1);
    wire [COUNT-1:0] upper_request = request & upper_mask;
    wire [COUNT-1:0] upper_grant   = upper_request & (~upper_request + 1'b1);
    wire [COUNT-1:0] lower_grant   = request & (~request + 1'b1);

    assign grant = (|upper_request) ? upper_grant : lower_grant;

    // Priority moves past the winner
    always @(posedge clk) begin
        if (!rst_n) begin
            priority_onehot <= {{(COUNT - 1){1'b0}}, 1'b1};
        end else if (advance && (|request)) begin
            priority_onehot <= {grant[COUNT-2:0], grant[COUNT-1]};
        end
    end

endmodule
