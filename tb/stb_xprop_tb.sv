// ============================================================================
// stb_xprop_tb.sv    Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module stb_xprop_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam int RESET_CYCLES    = 8;
    localparam int READY_DEFINED   = 3;     // clk edge after rst_n falls
    localparam int VALID_DEFINED   = 4;     // clk edge after rst_n falls
    localparam int BUS_DEFINED     = 3;     // hclk edge after hresetn falls
    localparam int BUS_START       = 3;     // hclk edge after hresetn rises
    localparam int SWEEP_LIMIT     = 300;
    localparam int CROSSING_LIMIT  = 4;
    localparam int WAIT_LIMIT      = 400;

    localparam real CLK_HALF_NS    = 0.588;
    localparam real HCLK_HALF_NS   = 1.25;
    localparam real SKEW_NS        = 0.2;

    localparam bit [7:0]  REG_ID       = 8'h00;
    localparam bit [7:0]  REG_CTRL     = 8'h04;
    localparam bit [7:0]  REG_STATUS   = 8'h08;
    localparam bit [7:0]  REG_SEQ_LO   = 8'h0C;
    localparam bit [7:0]  REG_SEQ_HI   = 8'h10;
    localparam bit [7:0]  REG_S1_UPD   = 8'h30;
    localparam bit [7:0]  REG_S1_FIRES = 8'h34;
    localparam bit [31:0] ID_VALUE     = 32'h5354_4201;

    localparam bit [3:0] RSP_ACCEPTED  = 4'd1;
    localparam bit [3:0] RSP_REJECTED  = 4'd2;
    localparam bit [3:0] RSP_CANCELLED = 4'd3;
    localparam bit [3:0] RSP_CLOSED    = 4'd6;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    // Data inputs stay x wherever a valid, hsel or an opcode leaves them
    // unused, so that any path from them to a control output shows up.
    logic           clk = 0;
    logic           hclk = 0;
    logic           rst_n = 0;
    logic           hresetn = 0;

    logic           md_valid = 0;
    wire            md_ready;
    logic [127:0]   md_data = 'x;
    logic           cmd_valid = 0;
    wire            cmd_ready;
    logic [127:0]   cmd_data = 'x;
    wire            rsp_valid;
    logic           rsp_ready = 1;
    wire  [63:0]    rsp_data;
    wire            ord_valid;
    logic           ord_ready = 1;
    wire  [127:0]   ord_data;

    logic           hsel = 0;
    logic [31:0]    haddr = 'x;
    logic [1:0]     htrans = 2'b00;
    logic           hwrite = 'x;
    logic [2:0]     hsize = 'x;
    logic [31:0]    hwdata = 'x;
    wire            hready;
    wire  [31:0]    hrdata;
    wire            hreadyout;
    wire            hresp;

    wire  [72:0]    scan_out;

    // Single slave on the bus
    assign hready = hreadyout;

    stb_top dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .hclk       (hclk),
        .hresetn    (hresetn),
        .md_valid   (md_valid),
        .md_ready   (md_ready),
        .md_data    (md_data),
        .cmd_valid  (cmd_valid),
        .cmd_ready  (cmd_ready),
        .cmd_data   (cmd_data),
        .rsp_valid  (rsp_valid),
        .rsp_ready  (rsp_ready),
        .rsp_data   (rsp_data),
        .ord_valid  (ord_valid),
        .ord_ready  (ord_ready),
        .ord_data   (ord_data),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hburst     (3'bx),
        .hprot      (4'bx),
        .hmastlock  (1'bx),
        .hwdata     (hwdata),
        .hready     (hready),
        .hrdata     (hrdata),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (73'bx),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks and edge counts
    // ------------------------------------------------------------------------

    initial begin
        #(CLK_HALF_NS);
        forever begin
            clk = ~clk;
            #(CLK_HALF_NS);
        end
    end

    initial begin
        #(0.3);
        forever begin
            hclk = ~hclk;
            #(HCLK_HALF_NS);
        end
    end

    int core_edges = 0;
    int bus_edges  = 0;

    always @(posedge clk)
        core_edges++;

    always @(posedge hclk)
        bus_edges++;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int errors = 0;
    int checks_ready = 0;
    int checks_valid = 0;
    int checks_bus = 0;
    int checks_data = 0;
    int responses = 0;
    int orders = 0;
    bit [63:0] response_log[$];
    bit [127:0] order_log[$];

    // Only the first failures are printed, since one x tends to persist.
    task automatic flag(string message);
        errors++;
        if (errors <= 20)
            $error("%0t ns: %s", $realtime, message);
    endtask

    // Outputs change on rising edges only, so each cycle is sampled once on
    // the falling edge.
    always @(negedge clk) begin
        if (core_edges >= READY_DEFINED) begin
            checks_ready++;
            if ($isunknown(md_ready))
                flag($sformatf("md_ready=%b at clk cycle %0d", md_ready, core_edges));
            if ($isunknown(cmd_ready))
                flag($sformatf("cmd_ready=%b at clk cycle %0d", cmd_ready, core_edges));
        end
        if (core_edges >= VALID_DEFINED) begin
            checks_valid++;
            if ($isunknown(rsp_valid))
                flag($sformatf("rsp_valid=%b at clk cycle %0d", rsp_valid, core_edges));
            if ($isunknown(ord_valid))
                flag($sformatf("ord_valid=%b at clk cycle %0d", ord_valid, core_edges));
            if (rsp_valid === 1'b1) begin
                checks_data++;
                if ($isunknown(rsp_data))
                    flag($sformatf("rsp_data=%h with rsp_valid at clk cycle %0d", rsp_data, core_edges));
                if (rsp_ready) begin
                    responses++;
                    response_log.push_back(rsp_data);
                end
            end
            if (ord_valid === 1'b1) begin
                checks_data++;
                if ($isunknown(ord_data))
                    flag($sformatf("ord_data=%h with ord_valid at clk cycle %0d", ord_data, core_edges));
                if (ord_ready) begin
                    orders++;
                    order_log.push_back(ord_data);
                end
            end
        end
    end

    always @(negedge hclk) begin
        if (bus_edges >= BUS_DEFINED) begin
            checks_bus++;
            if ($isunknown(hreadyout))
                flag($sformatf("hreadyout=%b at hclk cycle %0d", hreadyout, bus_edges));
            if ($isunknown(hresp))
                flag($sformatf("hresp=%b at hclk cycle %0d", hresp, bus_edges));
        end
    end

    // ------------------------------------------------------------------------
    // Streams
    // ------------------------------------------------------------------------

    task automatic send_update(logic [127:0] data);
        int waits = 0;
        @(posedge clk);
        #(SKEW_NS);
        md_valid = 1;
        md_data  = data;
        forever begin
            @(negedge clk);
            if (md_ready === 1'b1)
                break;
            if (++waits > WAIT_LIMIT) begin
                flag("update never taken");
                break;
            end
        end
        @(posedge clk);
        #(SKEW_NS);
        md_valid = 0;
        md_data  = 'x;
    endtask

    task automatic send_command(logic [127:0] data);
        int waits = 0;
        @(posedge clk);
        #(SKEW_NS);
        cmd_valid = 1;
        cmd_data  = data;
        forever begin
            @(negedge clk);
            if (cmd_ready === 1'b1)
                break;
            if (++waits > WAIT_LIMIT) begin
                flag("command never taken");
                break;
            end
        end
        @(posedge clk);
        #(SKEW_NS);
        cmd_valid = 0;
        cmd_data  = 'x;
    endtask

    task automatic expect_response(bit [23:0] handle, bit [3:0] code, output bit [63:0] response);
        int waits = 0;
        forever begin
            foreach (response_log[i]) begin
                if (response_log[i][27:4] == handle) begin
                    response = response_log[i];
                    response_log.delete(i);
                    if (response[3:0] != code)
                        flag($sformatf("handle %h answered code %0d, expected %0d", handle, response[3:0], code));
                    return;
                end
            end
            @(posedge clk);
            if (++waits > WAIT_LIMIT) begin
                flag($sformatf("no response for handle %h", handle));
                return;
            end
        end
    endtask

    task automatic expect_order(bit [23:0] handle, bit [19:0] limit, bit [23:0] quantity);
        int waits = 0;
        while (order_log.size() == 0) begin
            @(posedge clk);
            if (++waits > WAIT_LIMIT) begin
                flag($sformatf("no child order for handle %h", handle));
                return;
            end
        end
        if (order_log[0][23:0] != handle || order_log[0][53:34] != limit || order_log[0][77:54] != quantity)
            flag($sformatf("child order %h, expected handle %h limit %0d qty %0d",
                           order_log[0], handle, limit, quantity));
        void'(order_log.pop_front());
    endtask

    // ------------------------------------------------------------------------
    // Commands and updates
    // ------------------------------------------------------------------------

    // Fields that the opcode leaves unused stay x.
    function automatic logic [127:0] make_place(bit [7:0] instr, bit side, bit kind, bit [19:0] stop,
                                                bit [19:0] limit, bit [23:0] quantity, bit [23:0] handle);
        logic [127:0] data = 'x;
        data[3:0]    = 4'd1;
        data[11:4]   = instr;
        data[12]     = side;
        data[13]     = kind;
        data[33:14]  = stop;
        if (kind)
            data[53:34] = limit;
        data[77:54]  = quantity;
        data[101:78] = handle;
        data[102]    = 1'b0;
        return data;
    endfunction

    function automatic logic [127:0] make_cancel(bit [7:0] instr, bit side, bit [8:0] index, bit [23:0] handle);
        logic [127:0] data = 'x;
        data[3:0]     = 4'd2;
        data[11:4]    = instr;
        data[12]      = side;
        data[101:78]  = handle;
        data[123:115] = index;
        return data;
    endfunction

    function automatic logic [127:0] make_close(bit [9:0] group, bit [23:0] handle);
        logic [127:0] data = 'x;
        data[3:0]     = 4'd3;
        data[101:78]  = handle;
        data[112:103] = group;
        return data;
    endfunction

    // The response of an unknown opcode carries instr and side, so both are
    // driven although the opcode uses neither.
    function automatic logic [127:0] make_bad(bit [7:0] instr, bit [23:0] handle);
        logic [127:0] data = 'x;
        data[3:0]    = 4'd9;
        data[11:4]   = instr;
        data[12]     = 1'b0;
        data[101:78] = handle;
        return data;
    endfunction

    function automatic logic [127:0] make_trade(bit [7:0] instr, bit [19:0] price);
        logic [127:0] data = 'x;
        data[7:0]   = instr;
        data[8]     = 1'b1;
        data[9]     = 1'b1;
        data[30:11] = price;
        return data;
    endfunction

    // A side without its present bit leaves its price x.
    function automatic logic [127:0] make_ask(bit [7:0] instr, bit [19:0] ask);
        logic [127:0] data = 'x;
        data[7:0]   = instr;
        data[8]     = 1'b0;
        data[9]     = 1'b0;
        data[10]    = 1'b1;
        data[50:31] = ask;
        return data;
    endfunction

    // ------------------------------------------------------------------------
    // AHB-Lite master
    // ------------------------------------------------------------------------

    // Address phase after the current edge, then the data phase. Returns 1
    // for OKAY and 0 for ERROR.
    task automatic ahb_transfer(bit write, bit [7:0] offset, bit [31:0] wdata,
                                output bit [31:0] rdata, output bit okay);
        int waits = 0;
        bit ready_now;
        #(SKEW_NS);
        hsel   = 1;
        haddr  = {24'd0, offset};
        htrans = 2'b10;
        hwrite = write;
        hsize  = 3'd2;
        do begin
            @(negedge hclk);
            ready_now = hreadyout === 1'b1;
            @(posedge hclk);
        end while (!ready_now && ++waits < WAIT_LIMIT);
        #(SKEW_NS);
        hsel   = 0;
        htrans = 2'b00;
        haddr  = 'x;
        hwrite = 'x;
        hsize  = 'x;
        hwdata = write ? wdata : 'x;

        forever begin
            @(negedge hclk);
            if (hreadyout === 1'b1) begin
                okay  = hresp === 1'b0;
                rdata = hrdata;
                if (!write && okay) begin
                    checks_data++;
                    if ($isunknown(hrdata))
                        flag($sformatf("hrdata=%h ending the read of 0x%02h", hrdata, offset));
                end
                break;
            end
            if (++waits > WAIT_LIMIT) begin
                flag($sformatf("AHB access to 0x%02h never ended", offset));
                okay = 0;
                break;
            end
        end
        @(posedge hclk);
        #(SKEW_NS);
        hwdata = 'x;
    endtask

    task automatic reg_read(bit [7:0] offset, bit [31:0] expected, bit expect_okay = 1);
        bit [31:0] value;
        bit okay;
        @(posedge hclk);
        ahb_transfer(0, offset, 32'd0, value, okay);
        if (okay != expect_okay || (okay && value !== expected))
            flag($sformatf("read of 0x%02h gave %s 0x%h", offset, okay ? "OKAY" : "ERROR", value));
    endtask

    task automatic reg_write(bit [7:0] offset, bit [31:0] value);
        bit [31:0] unused;
        bit okay;
        @(posedge hclk);
        ahb_transfer(1, offset, value, unused, okay);
        if (!okay)
            flag($sformatf("write of 0x%02h gave ERROR", offset));
    endtask

    // ------------------------------------------------------------------------
    // Bus side
    // ------------------------------------------------------------------------

    bit bus_started = 0;

    initial begin
        bit [31:0] value;
        bit okay;

        repeat (RESET_CYCLES) @(posedge hclk);
        #(HCLK_HALF_NS * 2.0 / 3.0);
        hresetn = 1;

        // The first transfer meets the first edge that takes one. The core
        // is still in its sweep then, so a core register answers ERROR.
        repeat (BUS_START - 1) @(posedge hclk);
        ahb_transfer(0, REG_ID, 32'd0, value, okay);
        if (!okay || value !== ID_VALUE)
            flag($sformatf("first ID read gave %s 0x%h", okay ? "OKAY" : "ERROR", value));
        reg_read(REG_CTRL, 32'd0, 0);
        bus_started = 1;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        bit [63:0] response;
        int sweep;

        $timeformat(-9, 3, "", 10);
        sweep = 0;

        // Resets from power-up, released after the shortest legal pulse
        repeat (RESET_CYCLES) @(posedge clk);
        #(CLK_HALF_NS * 2.0 / 3.0);
        rst_n = 1;

        while (!(md_ready === 1'b1 && cmd_ready === 1'b1)) begin
            @(posedge clk);
            if (++sweep > SWEEP_LIMIT) begin
                flag($sformatf("md_ready and cmd_ready still low %0d cycles after rst_n rose", sweep));
                break;
            end
        end
        $display("ready %0d cycles after rst_n rose", sweep);
        wait (bus_started);
        repeat (CROSSING_LIMIT + 1) @(posedge hclk);

        // Registers
        reg_read(REG_ID, ID_VALUE);
        reg_read(REG_STATUS, 32'd1);
        reg_write(REG_CTRL, 32'd1);
        reg_read(REG_CTRL, 32'd1);
        reg_write(REG_SEQ_HI, 32'd0);
        reg_write(REG_SEQ_LO, 32'd100);

        // Market stop placed, a stop-limit placed and cancelled
        send_command(make_place(8'h45, 1'b0, 1'b0, 20'd100, 20'd0, 24'd10, 24'h000111));
        expect_response(24'h000111, RSP_ACCEPTED, response);
        if (response[36:28] != 9'd0)
            flag($sformatf("first placement took index %0d", response[36:28]));
        send_command(make_place(8'h45, 1'b0, 1'b1, 20'd200, 20'd210, 24'd20, 24'h000222));
        expect_response(24'h000222, RSP_ACCEPTED, response);
        send_command(make_cancel(8'h45, 1'b0, response[36:28], 24'h000222));
        expect_response(24'h000222, RSP_CANCELLED, response);

        // Trade at 150 fires the market stop; its child limit must read 0
        send_update(make_trade(8'h45, 20'd150));
        expect_order(24'h000111, 20'd0, 24'd10);
        send_update(make_ask(8'h45, 20'd50));

        // Close of a free group and an unknown opcode
        send_command(make_close(10'd7, 24'h000333));
        expect_response(24'h000333, RSP_CLOSED, response);
        send_command(make_bad(8'h05, 24'h000444));
        expect_response(24'h000444, RSP_REJECTED, response);

        repeat (20) @(posedge clk);
        reg_read(REG_S1_UPD, 32'd2);
        reg_read(REG_S1_FIRES, 32'd1);
        reg_read(REG_SEQ_LO, 32'd102);

        repeat (20) @(posedge clk);
        if (response_log.size() != 0 || order_log.size() != 0)
            flag($sformatf("%0d responses and %0d child orders left over", response_log.size(), order_log.size()));

        $display("cycles: clk %0d, hclk %0d", core_edges, bus_edges);
        $display("checked: md_ready and cmd_ready from clk edge %0d, %0d cycles", READY_DEFINED, checks_ready);
        $display("checked: rsp_valid and ord_valid from clk edge %0d, %0d cycles", VALID_DEFINED, checks_valid);
        $display("checked: hreadyout and hresp from hclk edge %0d, %0d cycles", BUS_DEFINED, checks_bus);
        $display("checked: qualified data %0d samples, responses %0d, child orders %0d", checks_data, responses, orders);
        if (errors == 0)
            $display("XPROP PASS");
        else
            $display("XPROP FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #(20000.0);
        flag("time-out");
        $display("XPROP FAIL: time-out");
        $finish;
    end

endmodule
