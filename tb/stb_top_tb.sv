// ============================================================================
// stb_top_tb.sv    Self-checking testbench of stb_top
// ============================================================================

`timescale 1ns/1ps

module stb_top_tb;

    import stb_ref_model_pkg::*;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam int SLOTS            = 7;
    localparam int RESET_CYCLES     = 8;        // shortest rst_n and hresetn
    localparam int SWEEP_LIMIT      = 300;      // ready after rst_n rises
    localparam int LATENCY_LIMIT    = 18;
    localparam int SETTLE_CYCLES    = 64;
    localparam int SETTLE_BACKLOG   = 300;

    // Each reset pin passes a two-stage synchronizer. The readies are 0 from
    // the third edge after the pin falls and the valids from the fourth, and
    // the monitor sees each value one edge after it is set.
    localparam int READY_CLEAR      = 3;
    localparam int VALID_CLEAR      = 4;
    localparam int BUS_START_EDGES  = 3;        // first hclk edge that takes a transfer after hresetn rises
    localparam int STATUS_CROSSING  = 4;        // hclk cycles for the core's ready status to reach the bus half

    localparam bit [7:0] REG_ID         = 8'h00;
    localparam bit [7:0] REG_CTRL       = 8'h04;
    localparam bit [7:0] REG_STATUS     = 8'h08;
    localparam bit [7:0] REG_SEQ_LO     = 8'h0C;
    localparam bit [7:0] REG_SEQ_HI     = 8'h10;
    localparam bit [7:0] REG_COUNTERS   = 8'h20;
    localparam bit [31:0] ID_VALUE      = 32'h5354_4201;

    localparam int AHB_OKAY     = 0;
    localparam int AHB_ERROR    = 1;
    localparam int AHB_ABORTED  = 2;
    localparam int AHB_HUNG     = 3;

    localparam int CORE_LIVE    = 0;
    localparam int CORE_RESET   = 1;
    localparam int CORE_SWEEP   = 2;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic           clk = 0;
    logic           hclk = 0;
    logic           rst_n = 0;
    logic           hresetn = 0;

    logic           md_valid = 0;
    wire            md_ready;
    logic [127:0]   md_data = '0;
    logic           cmd_valid = 0;
    wire            cmd_ready;
    logic [127:0]   cmd_data = '0;
    wire            rsp_valid;
    logic           rsp_ready = 0;
    wire  [63:0]    rsp_data;
    wire            ord_valid;
    logic           ord_ready = 0;
    wire  [127:0]   ord_data;

    logic           hsel = 0;
    logic [31:0]    haddr = '0;
    logic [1:0]     htrans = '0;
    logic           hwrite = 0;
    logic [2:0]     hsize = 3'd2;
    logic [31:0]    hwdata = '0;
    wire            hready;
    wire  [31:0]    hrdata;
    wire            hreadyout;
    wire            hresp;

    wire  [72:0]    scan_out;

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
        .hburst     (3'd0),
        .hprot      (4'b0011),
        .hmastlock  (1'b0),
        .hwdata     (hwdata),
        .hready     (hready),
        .hrdata     (hrdata),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (73'd0),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real clk_half_ns = 0.588;
    real hclk_half_ns = 1.25;
    real drive_skew_ns = 0.2;

    initial begin
        real period_ns;
        period_ns = 1.176;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk_half_ns = period_ns / 2.0;
        #(clk_half_ns);
        forever begin
            clk = ~clk;
            #(clk_half_ns);
        end
    end

    initial begin
        #(0.3);
        forever begin
            hclk = ~hclk;
            #(hclk_half_ns);
        end
    end

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    // Own generator, so that a run repeats whatever the simulator seeds.
    bit [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic int unsigned rand32();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 7);
        rng_state = rng_state ^ (rng_state << 17);
        return rng_state[43:12];
    endfunction

    function automatic int urange(int low, int high);
        return low + int'(rand32() % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return urange(0, 99) < percent;
    endfunction

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    stb_ref_model   model;
    string          test_name = "workload";
    int             seed = 1;
    longint         cycle = 0;
    longint         max_cycles = 200000;

    int             core_state = CORE_RESET;
    int             reset_edges = 0;
    int             sweep_edges = 0;
    bit             md_ready_up = 0;
    bit             cmd_ready_up = 0;
    int             lost_transfers = 0;
    bit             trace = 0;

    function automatic void fail(string message);
        model.fail(message);
    endfunction

    // ------------------------------------------------------------------------
    // Stream drivers and bookkeeping
    // ------------------------------------------------------------------------

    bit [127:0]     md_queue[$];
    bit [127:0]     cmd_queue[$];
    bit             md_showing = 0;
    bit             cmd_showing = 0;

    int unsigned    md_pending[256];
    int unsigned    cmd_open[256];
    longint         md_last[256];
    longint         md_mark[256];
    bit             reserved_instr[256];

    longint         ord_ready_count = 0;
    longint         md_transfers = 0;
    longint         cmd_transfers = 0;
    longint         rsp_transfers = 0;
    longint         ord_transfers = 0;
    longint         md_last_transfer = 0;
    longint         ord_last_transfer = 0;
    longint         md_valid_low = 0;

    // ready control: 0 always, 1 held low, 2 random, 3 tokens
    int             ord_mode = 0;
    int             rsp_mode = 0;
    int             ord_percent = 100;
    int             rsp_percent = 100;
    int             ord_tokens = 0;

    // responses and child orders seen, by handle
    bit [63:0]      final_rsp[int];
    bit [63:0]      oco_rsp[int];
    int             accepted_index[int];
    longint         ord_cycle[int];
    longint         ord_valid_cycle[int];
    bit [127:0]     ord_seen_data[int];

    int             close_instr_a[int];
    int             close_instr_b[int];

    int unsigned    next_handle = 1;
    bit             relax_settle = 0;

    function automatic int shard_of(int instr);
        return instr / 64;
    endfunction

    function automatic void clear_bookkeeping();
        md_queue.delete();
        cmd_queue.delete();
        md_showing  = 0;
        cmd_showing = 0;
        for (int i = 0; i < 256; i++) begin
            md_pending[i] = 0;
            cmd_open[i]   = 0;
            md_last[i]    = -1000;
            md_mark[i]    = ord_ready_count - SETTLE_BACKLOG;
        end
        close_instr_a.delete();
        close_instr_b.delete();
    endfunction

    // The order between a command and an update of one instrument is free.
    // A command therefore waits until the instrument's updates have reached
    // their rows, and an update waits for the instrument's open commands.
    function automatic bit settled(int instr);
        if (md_pending[instr] != 0)
            return 0;
        if (ord_ready_count - md_mark[instr] >= SETTLE_BACKLOG)
            return 1;
        return cycle - md_last[instr] >= SETTLE_CYCLES && model.owed_fires(shard_of(instr)) == 0;
    endfunction

    function automatic bit may_update(int instr);
        return cmd_open[instr] == 0;
    endfunction

    function automatic void push_md(bit [127:0] data);
        int instr = data[7:0];
        if (!may_update(instr))
            fail($sformatf("testbench: update on instrument %0d with a command open", instr));
        md_queue.push_back(data);
        md_pending[instr]++;
    endfunction

    function automatic void push_cmd(bit [127:0] data);
        int instr = cmd_instr(data);
        bit [3:0] opcode = cmd_opcode(data);
        if (opcode == OP_PLACE || opcode == OP_CANCEL) begin
            if (!settled(instr) && !relax_settle)
                fail($sformatf("testbench: command on instrument %0d before its updates settled", instr));
            cmd_open[instr]++;
        end
        cmd_queue.push_back(data);
    endfunction

    // ------------------------------------------------------------------------
    // Command and update builders
    // ------------------------------------------------------------------------

    function automatic bit [127:0] random_bits();
        return {rand32(), rand32(), rand32(), rand32()};
    endfunction

    // Fields that an opcode does not use are random, so that the design
    // is seen to ignore them.
    function automatic bit [127:0] make_place(int instr, int side, int kind, int stop, int limit,
                                              int qty, int handle, int oco, int group, int leg, int flag);
        bit [127:0] c = random_bits();
        c[3:0]     = OP_PLACE;
        c[11:4]    = instr;
        c[12]      = side;
        c[13]      = kind;
        c[33:14]   = stop;
        if (kind)
            c[53:34] = limit;
        c[77:54]   = qty;
        c[101:78]  = handle;
        c[102]     = oco;
        if (oco) begin
            c[112:103] = group;
            c[113]     = leg;
        end
        c[114]     = flag;
        return c;
    endfunction

    function automatic bit [127:0] make_cancel(int instr, int side, int index, int handle);
        bit [127:0] c = random_bits();
        c[3:0]     = OP_CANCEL;
        c[11:4]    = instr;
        c[12]      = side;
        c[101:78]  = handle;
        c[123:115] = index;
        return c;
    endfunction

    function automatic bit [127:0] make_close(int group, int handle);
        bit [127:0] c = random_bits();
        c[3:0]     = OP_CLOSE;
        c[101:78]  = handle;
        c[112:103] = group;
        return c;
    endfunction

    function automatic bit [127:0] make_tob(int instr, bit pv_a, int bid, bit pv_b, int ask);
        bit [127:0] m = random_bits();
        m[7:0]     = instr;
        m[8]       = 0;
        m[9]       = pv_a;
        m[10]      = pv_b;
        m[30:11]   = bid;
        m[50:31]   = ask;
        return m;
    endfunction

    function automatic bit [127:0] make_trade(int instr, bit present, int price);
        bit [127:0] m = random_bits();
        m[7:0]     = instr;
        m[8]       = 1;
        m[9]       = present;
        m[30:11]   = price;
        return m;
    endfunction

    function automatic int new_handle();
        next_handle = next_handle + 1;
        return int'(next_handle[23:0]);
    endfunction

    function automatic int place(int instr, int side, int kind, int stop, int oco = 0, int group = 0,
                                 int leg = 0, int flag = 0);
        int handle = new_handle();
        push_cmd(make_place(instr, side, kind, stop, urange(1, 1 << 20), urange(1, (1 << 24) - 1),
                            handle, oco, group, leg, flag));
        return handle;
    endfunction

    function automatic int cancel(int handle, int instr, int side);
        int index = accepted_index.exists(handle) ? accepted_index[handle] : 0;
        final_rsp.delete(handle);
        push_cmd(make_cancel(instr, side, index, handle));
        return handle;
    endfunction

    function automatic void close_group(int group, int instr_a, int instr_b);
        int handle = new_handle();
        close_instr_a[group] = instr_a;
        close_instr_b[group] = instr_b;
        cmd_open[instr_a]++;
        cmd_open[instr_b]++;
        push_cmd(make_close(group, handle));
    endfunction

    // ------------------------------------------------------------------------
    // Clock-edge monitor and drivers
    // ------------------------------------------------------------------------

    bit             rsp_hold = 0;
    bit [63:0]      rsp_hold_data = '0;
    bit             ord_hold = 0;
    bit [127:0]     ord_hold_data = '0;

    // bus half in reset, and the master's idle cycles after hresetn rises
    int             bus_reset_edges = 0;
    int             bus_up_edges = 0;

    always @(posedge hclk) begin : bus_monitor
        if (hresetn !== 1'b1) begin
            bus_reset_edges++;
            bus_up_edges = 0;
            if (bus_reset_edges > BUS_START_EDGES && (hreadyout !== 1'b1 || hresp !== 1'b0))
                fail($sformatf("in AHB reset, hclk edge %0d: hreadyout=%b hresp=%b",
                               bus_reset_edges, hreadyout, hresp));
        end else begin
            bus_reset_edges = 0;
            if (bus_up_edges < BUS_START_EDGES)
                bus_up_edges++;
            if (bus_up_edges < BUS_START_EDGES && hsel === 1'b1 && htrans[1] === 1'b1)
                fail($sformatf("testbench: transfer at hclk edge %0d after hresetn rose", bus_up_edges));
        end
    end

    always @(negedge rst_n) begin
        model.reset();
        clear_bookkeeping();
        core_state   = CORE_RESET;
        reset_edges  = 0;
    end

    always @(posedge clk) begin : monitor
        int         instr;
        int         handle;
        int         group;
        bit [3:0]   code;

        cycle       = cycle + 1;
        model.cycle = cycle;

        // core reset state
        case (core_state)
            CORE_RESET: begin
                reset_edges++;
                if (rst_n) begin
                    core_state   = CORE_SWEEP;
                    sweep_edges  = 0;
                    md_ready_up  = 0;
                    cmd_ready_up = 0;
                end else begin
                    // no port accepts while its logic is in reset (DR-07)
                    if (reset_edges > READY_CLEAR && (md_ready !== 1'b0 || cmd_ready !== 1'b0))
                        fail($sformatf("in core reset, edge %0d: md_ready=%b cmd_ready=%b",
                                       reset_edges, md_ready, cmd_ready));
                    if (reset_edges > VALID_CLEAR && (rsp_valid !== 1'b0 || ord_valid !== 1'b0))
                        fail($sformatf("in core reset, edge %0d: rsp_valid=%b ord_valid=%b",
                                       reset_edges, rsp_valid, ord_valid));
                end
            end
            CORE_SWEEP: begin
                sweep_edges++;
                if (md_ready === 1'b1)  md_ready_up  = 1;
                if (cmd_ready === 1'b1) cmd_ready_up = 1;
                if (rsp_valid !== 1'b0 || ord_valid !== 1'b0)
                    fail($sformatf("in sweep: rsp_valid=%b ord_valid=%b", rsp_valid, ord_valid));
                if (md_ready_up && cmd_ready_up) begin
                    core_state = CORE_LIVE;
                end else if (sweep_edges > SWEEP_LIMIT) begin
                    fail($sformatf("md_ready=%b cmd_ready=%b still low %0d cycles after rst_n rose",
                                   md_ready, cmd_ready, sweep_edges));
                    core_state = CORE_LIVE;
                end
            end
            default: ;
        endcase

        if (ord_ready)
            ord_ready_count++;
        if (!md_valid)
            md_valid_low++;

        // design outputs hold while stalled
        if (core_state == CORE_LIVE) begin
            if (rsp_hold && (rsp_valid !== 1'b1 || rsp_data !== rsp_hold_data))
                fail($sformatf("rsp changed while stalled: was %h, now valid=%b data=%h", rsp_hold_data, rsp_valid, rsp_data));
            if (ord_hold && (ord_valid !== 1'b1 || ord_data !== ord_hold_data))
                fail($sformatf("ord changed while stalled: was %h, now valid=%b data=%h", ord_hold_data, ord_valid, ord_data));
        end
        rsp_hold      = rsp_valid === 1'b1 && !rsp_ready && core_state == CORE_LIVE;
        rsp_hold_data = rsp_data;
        ord_hold      = ord_valid === 1'b1 && !ord_ready && core_state == CORE_LIVE;
        ord_hold_data = ord_data;

        // market updates
        if (md_valid && md_ready === 1'b1) begin
            instr = md_data[7:0];
            if (core_state == CORE_RESET) begin
                if (reset_edges > READY_CLEAR)
                    fail("md transfer in core reset");
                lost_transfers++;
            end else begin
                if (core_state == CORE_SWEEP)
                    core_state = CORE_LIVE;
                if (trace)
                    $display("TRACE %0d md instr=%0d kind=%0d pv=%0d%0d a=%0d b=%0d", cycle, md_data[7:0],
                             md_data[8], md_data[9], md_data[10], md_data[30:11], md_data[50:31]);
                model.md_sent(md_data);
                md_transfers++;
                md_last_transfer = cycle;
                md_last[instr] = cycle;
                md_mark[instr] = ord_ready_count;
                if (md_showing && md_pending[instr] > 0)
                    md_pending[instr]--;
            end
            md_showing = 0;
        end

        // commands
        if (cmd_valid && cmd_ready === 1'b1) begin
            if (core_state == CORE_RESET) begin
                if (reset_edges > READY_CLEAR)
                    fail("cmd transfer in core reset");
                lost_transfers++;
            end else begin
                if (core_state == CORE_SWEEP)
                    core_state = CORE_LIVE;
                if (trace)
                    $display("TRACE %0d cmd op=%0d instr=%0d side=%0d stop=%0d handle=%0d oco=%0d group=%0d leg=%0d index=%0d",
                             cycle, cmd_data[3:0], cmd_data[11:4], cmd_data[12], cmd_data[33:14], cmd_data[101:78],
                             cmd_data[102], cmd_data[112:103], cmd_data[113], cmd_data[123:115]);
                model.cmd_sent(cmd_data);
                cmd_transfers++;
            end
            cmd_showing = 0;
        end

        // responses
        if (rsp_valid === 1'b1 && rsp_ready) begin
            if (core_state == CORE_LIVE) begin
                code   = rsp_code(rsp_data);
                handle = rsp_handle(rsp_data);
                if (trace)
                    $display("TRACE %0d rsp %s", cycle, rsp_text(rsp_data));
                model.rsp_seen(rsp_data);
                rsp_transfers++;
                if (code >= RSP_ACCEPTED && code <= RSP_NOT_FOUND) begin
                    final_rsp[handle]       = rsp_data;
                    if (!(code == RSP_REJECTED && rsp_reason(rsp_data) == WHY_BAD) &&
                        cmd_open[rsp_instr(rsp_data)] > 0)
                        cmd_open[rsp_instr(rsp_data)]--;
                    if (code == RSP_ACCEPTED)
                        accepted_index[handle] = rsp_index(rsp_data);
                end else if (code == RSP_OCO) begin
                    oco_rsp[handle] = rsp_data;
                end else if (code == RSP_CLOSED) begin
                    group = rsp_group(rsp_data);
                    final_rsp[handle]       = rsp_data;
                    if (close_instr_a.exists(group)) begin
                        if (cmd_open[close_instr_a[group]] > 0) cmd_open[close_instr_a[group]]--;
                        if (cmd_open[close_instr_b[group]] > 0) cmd_open[close_instr_b[group]]--;
                        close_instr_a.delete(group);
                        close_instr_b.delete(group);
                    end
                end
            end
        end

        // child orders
        if (ord_valid === 1'b1 && core_state == CORE_LIVE) begin
            handle = ord_data[23:0];
            if (!ord_valid_cycle.exists(handle))
                ord_valid_cycle[handle] = cycle;
            if (ord_ready) begin
                if (trace)
                    $display("TRACE %0d ord %s", cycle, ord_text(ord_data));
                model.ord_seen(ord_data);
                ord_transfers++;
                ord_last_transfer      = cycle;
                ord_cycle[handle]      = cycle;
                ord_seen_data[handle]  = ord_data;
                if (ord_tokens > 0)
                    ord_tokens--;
            end
        end

        // next values
        if (!md_showing && md_queue.size() != 0) begin
            md_data    <= md_queue.pop_front();
            md_showing  = 1;
        end
        md_valid <= md_showing;

        if (!cmd_showing && cmd_queue.size() != 0) begin
            cmd_data    <= cmd_queue.pop_front();
            cmd_showing  = 1;
        end
        cmd_valid <= cmd_showing;

        case (ord_mode)
            0:       ord_ready <= 1;
            1:       ord_ready <= 0;
            2:       ord_ready <= chance(ord_percent);
            default: ord_ready <= ord_tokens > 0;
        endcase
        case (rsp_mode)
            0:       rsp_ready <= 1;
            1:       rsp_ready <= 0;
            default: rsp_ready <= chance(rsp_percent);
        endcase

        if (model.errors > model.max_errors) begin
            $display("too many mismatches, run stopped");
            finish_run();
        end
        if (cycle > max_cycles) begin
            fail($sformatf("watchdog: %0d cycles", cycle));
            finish_run();
        end
    end

    // ------------------------------------------------------------------------
    // Waiting
    // ------------------------------------------------------------------------

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    function automatic bit drivers_idle();
        return md_queue.size() == 0 && cmd_queue.size() == 0 && !md_showing && !cmd_showing &&
               !md_valid && !cmd_valid;
    endfunction

    // Everything sent has been answered and every fire has left.
    task automatic wait_quiet(int limit = 6000);
        int waited = 0;
        while (!(drivers_idle() && model.open_count() == 0 && model.owed_count() == 0)) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("not quiet after %0d cycles: %0d commands open, %0d outputs owed, %0d updates queued",
                               limit, model.open_count(), model.owed_count(), md_queue.size()));
                return;
            end
        end
        wait_cycles(4);
    endtask

    task automatic wait_final(int handle, output bit [63:0] response, input int limit = 4000);
        int waited = 0;
        while (!final_rsp.exists(handle)) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("no response to handle %0d after %0d cycles", handle, limit));
                response = '0;
                return;
            end
        end
        response = final_rsp[handle];
    endtask

    task automatic expect_final(int handle, bit [3:0] code, bit [3:0] reason = 0);
        bit [63:0] response;
        wait_final(handle, response);
        if (rsp_code(response) != code || (code == RSP_REJECTED && rsp_reason(response) != reason))
            fail($sformatf("handle %0d: seen %s, expected %s reason %0d",
                           handle, rsp_text(response), code_name(code), reason));
    endtask

    task automatic wait_settled(int instr, int limit = 4000);
        int waited = 0;
        while (!settled(instr)) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("instrument %0d not settled after %0d cycles", instr, limit));
                return;
            end
        end
    endtask

    task automatic wait_core_live(int limit = 2000);
        int waited = 0;
        while (core_state != CORE_LIVE) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                fail("core never left reset");
                return;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // AHB-Lite master
    // ------------------------------------------------------------------------

    // A single transfer, address phase then data phase. An ERROR must take
    // exactly two cycles: hreadyout low with hresp high, then both high.
    task automatic ahb_transfer(input bit write, input bit [31:0] address, input bit [31:0] wdata,
                                input bit [2:0] size, output bit [31:0] rdata, output int result,
                                input bit aligned = 0);
        int  waits = 0;
        bit  error_first = 0;
        bit  ready_now;
        bit  resp_now;
        bit [31:0] data_now;
        string what = $sformatf("AHB %s 0x%h", write ? "write" : "read", address);

        rdata  = '0;
        result = AHB_HUNG;
        if (!aligned)
            @(posedge hclk);

        // Drive a little after the edge. A nonblocking drive from a task at
        // the edge itself is seen by the slave at that same edge in Verilator.
        #(drive_skew_ns);
        if (hresetn !== 1'b1) begin
            result = AHB_ABORTED;
            return;
        end
        hsel   = 1;
        haddr  = address;
        htrans = 2'b10;
        hwrite = write;
        hsize  = size;

        // Slave outputs change on the rising edge only, so they are read
        // half a cycle before the edge that samples them.
        do begin
            @(negedge hclk);
            ready_now = hreadyout === 1'b1;
            @(posedge hclk);
            if (hresetn !== 1'b1) begin
                ahb_idle();
                result = AHB_ABORTED;
                return;
            end
            waits++;
        end while (!ready_now && waits < 200);
        #(drive_skew_ns);
        hsel   = 0;
        htrans = 2'b00;
        hwdata = wdata;

        forever begin
            @(negedge hclk);
            ready_now = hreadyout === 1'b1;
            resp_now  = hresp === 1'b1;
            data_now  = hrdata;
            @(posedge hclk);
            if (hresetn !== 1'b1) begin
                ahb_idle();
                result = AHB_ABORTED;
                return;
            end
            waits++;
            if (ready_now) begin
                if (resp_now) begin
                    if (!error_first)
                        fail($sformatf("%s: one-cycle ERROR", what));
                    result = AHB_ERROR;
                end else begin
                    if (error_first)
                        fail($sformatf("%s: ERROR first cycle followed by OKAY", what));
                    result = AHB_OKAY;
                end
                rdata = data_now;
                return;
            end
            if (resp_now) begin
                if (error_first)
                    fail($sformatf("%s: ERROR first cycle repeated", what));
                error_first = 1;
            end else if (error_first) begin
                fail($sformatf("%s: ERROR first cycle followed by a wait", what));
            end
            if (waits > 400) begin
                fail($sformatf("%s: no end after %0d cycles", what, waits));
                return;
            end
        end
    endtask

    task automatic ahb_idle();
        hsel   <= 0;
        htrans <= 2'b00;
    endtask

    // Called as hresetn rises. The address phase meets the first edge at
    // which the slave takes transfers, and the master is idle before it.
    task automatic first_bus_read(string what);
        bit [31:0] value;
        int result;
        repeat (BUS_START_EDGES - 1) @(posedge hclk);
        ahb_transfer(0, {24'd0, REG_ID}, 0, 3'd2, value, result, 1);
        if (result != AHB_OKAY || value != ID_VALUE)
            fail($sformatf("%s: ID read at the first hclk edge that takes transfers gave %0d/0x%h",
                           what, result, value));
    endtask

    task automatic reg_read(bit [7:0] offset, output bit [31:0] value, output int result);
        ahb_transfer(0, {24'd0, offset}, 32'd0, 3'd2, value, result);
    endtask

    task automatic reg_write(bit [7:0] offset, bit [31:0] value, output int result);
        bit [31:0] unused;
        ahb_transfer(1, {24'd0, offset}, value, 3'd2, unused, result);
    endtask

    task automatic expect_read(bit [7:0] offset, bit [31:0] expected, string what);
        bit [31:0] value;
        int result;
        reg_read(offset, value, result);
        if (result != AHB_OKAY || value !== expected)
            fail($sformatf("%s: read 0x%02h gave %0d/0x%h, expected OKAY/0x%h", what, offset, result, value, expected));
    endtask

    task automatic expect_write(bit [7:0] offset, bit [31:0] value, string what);
        int result;
        reg_write(offset, value, result);
        if (result != AHB_OKAY)
            fail($sformatf("%s: write 0x%02h gave %0d, expected OKAY", what, offset, result));
    endtask

    task automatic load_sequence(bit [37:0] value);
        expect_write(REG_SEQ_HI, {26'd0, value[37:32]}, "SEQ_HI staging");
        expect_write(REG_SEQ_LO, value[31:0], "SEQ_LO load");
        model.load_sequence(value);
    endtask

    task automatic check_counters(string what);
        for (int s = 0; s < 4; s++) begin
            expect_read(REG_COUNTERS + 8'(16 * s) + 8'h0, model.count_updates[s], $sformatf("%s S%0d_UPDATES", what, s));
            expect_read(REG_COUNTERS + 8'(16 * s) + 8'h4, model.count_fires[s],   $sformatf("%s S%0d_FIRES", what, s));
            expect_read(REG_COUNTERS + 8'(16 * s) + 8'h8, model.count_oco[s],     $sformatf("%s S%0d_OCO", what, s));
            expect_read(REG_COUNTERS + 8'(16 * s) + 8'hC, model.count_rejects[s], $sformatf("%s S%0d_REJECTS", what, s));
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // rst_n falls a third of a cycle after an edge and stays low for
    // exactly the given number of rising edges.
    task automatic core_reset(int cycles = RESET_CYCLES);
        @(posedge clk);
        #(clk_half_ns * 2.0 / 3.0);
        rst_n = 0;
        repeat (cycles) @(posedge clk);
        #(clk_half_ns * 2.0 / 3.0);
        rst_n = 1;
    endtask

    task automatic bus_reset(int cycles = RESET_CYCLES);
        @(posedge hclk);
        #(hclk_half_ns * 2.0 / 3.0);
        hresetn = 0;
        ahb_idle();
        repeat (cycles) @(posedge hclk);
        #(hclk_half_ns * 2.0 / 3.0);
        hresetn = 1;
    endtask

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    task automatic finish_run();
        model.final_check();
        $display("RUN %s seed=%0d cycles=%0d updates=%0d commands=%0d responses=%0d orders=%0d lost_in_reset=%0d",
                 test_name, seed, cycle, md_transfers, cmd_transfers, rsp_transfers, ord_transfers, lost_transfers);
        if (model.errors != 0) begin
            $display("%0d mismatches", model.errors);
            $display("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Shared stimulus
    // ------------------------------------------------------------------------

    int             mid[256];

    function automatic int instr_at(int shard, int row);
        return shard * 64 + row;
    endfunction

    function automatic void init_prices();
        for (int i = 0; i < 256; i++)
            mid[i] = urange(2000, 60000);
    endfunction

    task automatic send_update(bit [127:0] data);
        int waited = 0;
        while (!may_update(data[7:0])) begin
            @(posedge clk);
            waited++;
            if (waited > 4000) begin
                fail($sformatf("testbench: instrument %0d kept a command open", data[7:0]));
                return;
            end
        end
        push_md(data);
    endtask

    task automatic place_expect(output int handle, input int instr, input int side, input int kind,
                                input int stop, input int oco, input int group, input int leg,
                                input bit [3:0] code, input bit [3:0] reason);
        wait_settled(instr);
        handle = place(instr, side, kind, stop, oco, group, leg);
        expect_final(handle, code, reason);
    endtask

    task automatic place_ok(output int handle, input int instr, input int side, input int stop);
        place_expect(handle, instr, side, 0, stop, 0, 0, 0, RSP_ACCEPTED, 0);
    endtask

    task automatic leg_ok(output int handle, input int instr, input int side, input int stop,
                          input int group, input int leg);
        place_expect(handle, instr, side, urange(0, 1), stop, 1, group, leg, RSP_ACCEPTED, 0);
    endtask

    task automatic cancel_expect(int handle, int instr, int side, bit [3:0] code);
        wait_settled(instr);
        void'(cancel(handle, instr, side));
        expect_final(handle, code);
    endtask

    task automatic close_expect(int group, int instr_a, int instr_b);
        int handle = next_handle + 1;
        close_group(group, instr_a, instr_b);
        expect_final(handle, RSP_CLOSED);
    endtask

    // Fill one side of a row with stops that no test price reaches.
    task automatic fill_row(int instr, int side, int count, output int handles[$]);
        handles.delete();
        wait_settled(instr);
        for (int k = 0; k < count; k++)
            handles.push_back(place(instr, side, 0, side == 0 ? 900000 + k : 10 + k));
        foreach (handles[k])
            expect_final(handles[k], RSP_ACCEPTED);
    endtask

    function automatic bit released(int handle);
        return ord_cycle.exists(handle);
    endfunction

    function automatic bit suppressed(int handle);
        return oco_rsp.exists(handle);
    endfunction

    function automatic void expect_one_of(int handle_a, int handle_b, string what);
        int children = released(handle_a) + released(handle_b);
        int cancels  = suppressed(handle_a) + suppressed(handle_b);
        if (children != 1 || cancels != 1)
            fail($sformatf("%s: %0d child orders and %0d OCO_CANCELLED for legs %0d and %0d",
                           what, children, cancels, handle_a, handle_b));
    endfunction

    // ------------------------------------------------------------------------
    // Random mix
    // ------------------------------------------------------------------------

    typedef struct {
        int handle;
        int instr;
        int side;
        int group;
        int partner_instr;
    } placed_t;

    placed_t        live[$];
    int             group_phase[1024];      // 0 free, 1 in use, 2 closing
    int             group_instr_a[1024];
    int             group_instr_b[1024];
    int             group_leg_a[1024];
    int             group_leg_b[1024];
    int             group_first = 0;
    int             group_last = 511;
    bit             gen_md_on = 0;
    bit             gen_cmd_on = 0;
    bit             gen_md_pause = 0;
    int             cmd_percent = 45;
    int             hot_period = 700;
    int             resting_cap = 300;

    function automatic void reset_generators();
        live.delete();
        for (int g = 0; g < 1024; g++)
            group_phase[g] = 0;
    endfunction

    function automatic bit hot(int instr);
        int block = (instr % 64) / 8;
        return ((block + int'(cycle / hot_period)) % 8) < 5;
    endfunction

    function automatic bit [127:0] market_update(int instr);
        mid[instr] = mid[instr] + urange(-3, 3);
        if (mid[instr] < 1000)
            mid[instr] = 1000;
        if (chance(30))
            return make_trade(instr, !chance(3), mid[instr] + urange(-1, 1));
        return make_tob(instr, !chance(4), mid[instr] - 1, !chance(4), mid[instr] + 1);
    endfunction

    task automatic md_generator();
        int turn = 0;
        while (gen_md_on) begin
            @(posedge clk);
            if (gen_md_pause || core_state != CORE_LIVE)
                continue;
            for (int pushes = 0; pushes < 3 && md_queue.size() < 3; pushes++) begin
                int shard = turn % 4;
                int instr = -1;
                turn++;
                for (int tries = 0; tries < 12; tries++) begin
                    int candidate = instr_at(shard, urange(0, 63));
                    if (!reserved_instr[candidate] && hot(candidate) && may_update(candidate)) begin
                        instr = candidate;
                        break;
                    end
                end
                if (instr >= 0)
                    push_md(market_update(instr));
            end
        end
    endtask

    function automatic int pick_cold(int shard);
        for (int tries = 0; tries < 16; tries++) begin
            int candidate = shard < 0 ? urange(0, 255) : instr_at(shard, urange(0, 63));
            if (!reserved_instr[candidate] && !hot(candidate) && settled(candidate))
                return candidate;
        end
        return -1;
    endfunction

    function automatic int free_group();
        for (int tries = 0; tries < 16; tries++) begin
            int group = urange(group_first, group_last);
            if (group_phase[group] == 0)
                return group;
        end
        return -1;
    endfunction

    function automatic bit room(int instr, int side);
        return model.row_count(instr, side) < SLOTS - 2 && model.shard_resting(shard_of(instr)) < resting_cap;
    endfunction

    function automatic void mix_place();
        int instr = pick_cold(-1);
        int side  = urange(0, 1);
        placed_t p;
        if (instr < 0 || !room(instr, side))
            return;
        p.handle = new_handle();
        p.instr  = instr;
        p.side   = side;
        p.group  = -1;
        push_cmd(make_place(instr, side, urange(0, 1),
                            side == 0 ? mid[instr] + urange(1, 6) : mid[instr] - urange(1, 6),
                            urange(1, 1 << 20), urange(1, 1 << 20), p.handle, 0, urange(0, 1023), 0,
                            chance(10)));
        live.push_back(p);
    endfunction

    function automatic void mix_pair();
        int group = free_group();
        int instr_a, instr_b, side_a, side_b;
        placed_t a, b;
        if (group < 0)
            return;
        instr_a = pick_cold(-1);
        if (instr_a < 0)
            return;
        if (chance(50)) begin
            instr_b = instr_a;
            side_a  = 0;
            side_b  = 1;
        end else begin
            instr_b = pick_cold((shard_of(instr_a) + urange(1, 3)) % 4);
            side_a  = urange(0, 1);
            side_b  = urange(0, 1);
        end
        if (instr_b < 0 || !room(instr_a, side_a) || !room(instr_b, side_b))
            return;
        a.handle = new_handle();
        a.instr  = instr_a;
        a.side   = side_a;
        a.group  = group;
        a.partner_instr = instr_b;
        b.handle = new_handle();
        b.instr  = instr_b;
        b.side   = side_b;
        b.group  = group;
        b.partner_instr = instr_a;
        group_phase[group]   = 1;
        group_instr_a[group] = instr_a;
        group_instr_b[group] = instr_b;
        group_leg_a[group]   = a.handle;
        group_leg_b[group]   = b.handle;
        push_cmd(make_place(instr_a, side_a, urange(0, 1),
                            side_a == 0 ? mid[instr_a] + urange(2, 7) : mid[instr_a] - urange(2, 7),
                            urange(1, 1 << 20), urange(1, 1 << 20), a.handle, 1, group, 0, 0));
        push_cmd(make_place(instr_b, side_b, urange(0, 1),
                            side_b == 0 ? mid[instr_b] + urange(2, 7) : mid[instr_b] - urange(2, 7),
                            urange(1, 1 << 20), urange(1, 1 << 20), b.handle, 1, group, 1, 0));
        live.push_back(a);
        live.push_back(b);
    endfunction

    function automatic void mix_cancel();
        for (int tries = 0; tries < 6 && live.size() != 0; tries++) begin
            int at = urange(0, live.size() - 1);
            placed_t p = live[at];
            trigger t = model.find(p.handle);
            if (t == null) begin
                if (final_rsp.exists(p.handle) || ord_cycle.exists(p.handle) || oco_rsp.exists(p.handle))
                    live.delete(at);
                continue;
            end
            if (t.state != T_RESTING || t.cancel_pending || !settled(p.instr))
                continue;
            // A leg is only cancelled while nothing can release its group.
            if (p.group >= 0 && (!model.group_settled(p.group) || !settled(p.partner_instr)))
                continue;
            if (chance(10)) begin
                final_rsp.delete(p.handle);
                push_cmd(make_cancel(p.instr, p.side, (t.index + 1) % 512, p.handle));
            end else begin
                void'(cancel(p.handle, p.instr, p.side));
                live.delete(at);
            end
            return;
        end
    endfunction

    function automatic void mix_close();
        for (int tries = 0; tries < 8; tries++) begin
            int group = urange(group_first, group_last);
            if (group_phase[group] != 1)
                continue;
            // CLOSE only after every placement of the group has had its final outcome
            if (!accepted_index.exists(group_leg_a[group]) && !final_rsp.exists(group_leg_a[group]))
                continue;
            if (!accepted_index.exists(group_leg_b[group]) && !final_rsp.exists(group_leg_b[group]))
                continue;
            if (!model.group_ended(group) || !settled(group_instr_a[group]) || !settled(group_instr_b[group]))
                continue;
            group_phase[group] = 2;
            close_group(group, group_instr_a[group], group_instr_b[group]);
            return;
        end
    endfunction

    function automatic void mix_bad();
        bit [127:0] c = random_bits();
        int opcodes[4] = '{0, 4, 9, 15};
        c[3:0]    = opcodes[urange(0, 3)];
        c[101:78] = new_handle();
        push_cmd(c);
    endfunction

    task automatic cmd_generator();
        while (gen_cmd_on) begin
            int action;
            @(posedge clk);
            for (int g = group_first; g <= group_last; g++)
                if (group_phase[g] == 2 && !close_instr_a.exists(g))
                    group_phase[g] = 0;
            if (core_state != CORE_LIVE || cmd_queue.size() >= 2 || !chance(cmd_percent))
                continue;
            action = urange(0, 99);
            if (action < 50)
                mix_place();
            else if (action < 65)
                mix_pair();
            else if (action < 88)
                mix_cancel();
            else if (action < 99)
                mix_close();
            else
                mix_bad();
        end
    endtask

    task automatic start_mix();
        gen_md_on  = 1;
        gen_cmd_on = 1;
        fork
            md_generator();
            cmd_generator();
        join_none
    endtask

    task automatic stop_mix();
        gen_md_on  = 0;
        gen_cmd_on = 0;
        wait_cycles(2);
    endtask

    // ------------------------------------------------------------------------
    // Latency of one crossed trigger (DR-10)
    // ------------------------------------------------------------------------

    task automatic measure_latency(int instr, int side, bit last_trade, output int latency);
        int handle;
        int price = mid[instr];
        bit [127:0] update;
        latency = -1;
        wait_quiet();
        place_ok(handle, instr, side, side == 0 ? price + 5 : price - 5);
        wait_quiet();
        wait_cycles(20);
        if (last_trade)
            update = make_trade(instr, 1, side == 0 ? price + 5 : price - 5);
        else if (side == 0)
            update = make_tob(instr, 0, 0, 1, price + 5);
        else
            update = make_tob(instr, 1, price - 5, 0, 0);
        send_update(update);
        wait_quiet();
        if (!ord_valid_cycle.exists(handle)) begin
            fail($sformatf("latency: no child order for handle %0d", handle));
            return;
        end
        latency = int'(ord_valid_cycle[handle] - md_last[instr]);
    endtask

    // ------------------------------------------------------------------------
    // workload: sustained mix and the three figures
    // ------------------------------------------------------------------------

    task automatic test_workload();
        int         burst[$];
        int         burst_instr[$];
        longint     window_start, window_updates, window_low;
        longint     first_order, last_order, orders_before, orders_in_burst;
        real        updates_per_kcycle, orders_per_kcycle;
        int         latency_max = 0;
        int         window = 2000;

        init_prices();
        for (int s = 0; s < 4; s++)
            for (int r = 55; r < 64; r++)
                reserved_instr[instr_at(s, r)] = 1;
        start_mix();
        wait_cycles(2500);

        // updates_per_kcycle: md_valid held at 1, updates spread over the shards (DR-03)
        window_start   = cycle;
        window_updates = md_transfers;
        window_low     = md_valid_low;

        // burst triggers, placed during the window on reserved instruments
        for (int s = 0; s < 4; s++)
            for (int r = 56; r < 64; r++) begin
                int instr = instr_at(s, r);
                burst_instr.push_back(instr);
                for (int k = 0; k < SLOTS; k++) begin
                    burst.push_back(place(instr, 0, k % 2, 5001 + k));
                    burst.push_back(place(instr, 1, k % 2, 4999 - k));
                end
            end
        wait_cycles(window - int'(cycle - window_start));
        updates_per_kcycle = 1000.0 * real'(md_transfers - window_updates) / real'(cycle - window_start);
        if (md_valid_low != window_low)
            fail($sformatf("workload: md_valid dropped %0d times in the update window", md_valid_low - window_low));
        $display("workload: %0d updates in %0d cycles", md_transfers - window_updates, cycle - window_start);
        foreach (burst[k])
            expect_final(burst[k], RSP_ACCEPTED);

        // orders_per_kcycle: a burst of 64 x SLOTS fires over the four shards, OCO mix alongside (DR-04)
        gen_md_pause = 1;
        wait_cycles(1);
        foreach (burst_instr[k])
            push_md(make_tob(burst_instr[k], 1, 4900, 1, 5100));
        gen_md_pause = 0;
        begin
            int waited = 0;
            bit all_out;
            do begin
                @(posedge clk);
                waited++;
                all_out = 1;
                foreach (burst[k])
                    if (!ord_cycle.exists(burst[k]))
                        all_out = 0;
            end while (!all_out && waited < 5000);
            if (!all_out)
                fail("workload: burst child orders missing");
        end
        first_order = 64'h7FFF_FFFF_FFFF_FFFF;
        last_order  = 0;
        foreach (burst[k])
            if (ord_cycle.exists(burst[k])) begin
                if (ord_cycle[burst[k]] < first_order) first_order = ord_cycle[burst[k]];
                if (ord_cycle[burst[k]] > last_order)  last_order  = ord_cycle[burst[k]];
            end
        orders_in_burst = 0;
        foreach (ord_cycle[h])
            if (ord_cycle[h] >= first_order && ord_cycle[h] <= last_order)
                orders_in_burst++;
        orders_per_kcycle = 1000.0 * real'(orders_in_burst) / real'(last_order - first_order + 1);
        $display("workload: %0d child orders in %0d cycles", orders_in_burst, last_order - first_order + 1);

        wait_cycles(1000);
        stop_mix();
        wait_quiet();

        // trigger_latency_cycles: one trigger alone in each shard
        for (int s = 0; s < 4; s++) begin
            int latency;
            measure_latency(instr_at(s, 55), s % 2, 0, latency);
            $display("workload: latency shard %0d %0d cycles", s, latency);
            if (latency > latency_max)
                latency_max = latency;
        end

        check_counters("workload");

        $display("FIGURE updates_per_kcycle %0.1f", updates_per_kcycle);
        $display("FIGURE orders_per_kcycle %0.1f", orders_per_kcycle);
        $display("FIGURE trigger_latency_cycles %0d", latency_max);
    endtask

    // ------------------------------------------------------------------------
    // oco: races, held fire lane, reuse, replaced and rejected legs
    // ------------------------------------------------------------------------

    task automatic test_oco();
        int a, b, c, d, h, fillers[$];
        int pairs[4][2] = '{'{0, 1}, '{2, 3}, '{3, 0}, '{1, 2}};
        bit [63:0] response;
        init_prices();
        ord_mode = 0;

        // both legs cross on one print in one shard, so the older leg wins
        leg_ok(a, instr_at(1, 1), 0, 1005, 10, 0);
        leg_ok(b, instr_at(1, 1), 0, 1003, 10, 1);
        send_update(make_tob(instr_at(1, 1), 1, 900, 1, 1010));
        wait_quiet();
        if (!released(a) || !suppressed(b))
            fail("one print, two legs: the older leg must release");
        leg_ok(b, instr_at(1, 2), 1, 995, 11, 1);
        leg_ok(a, instr_at(1, 2), 0, 1005, 11, 0);
        send_update(make_tob(instr_at(1, 2), 1, 990, 1, 1010));
        wait_quiet();
        if (!released(b) || !suppressed(a))
            fail("one print, two legs on two sides: the older leg must release");

        // legs in two shards crossing in the same cycle
        for (int p = 0; p < 4; p++) begin
            int instr_a = instr_at(pairs[p][0], 3 + p);
            int instr_b = instr_at(pairs[p][1], 3 + p);
            leg_ok(a, instr_a, 0, 1005, 20 + p, 0);
            leg_ok(b, instr_b, 1, 995, 20 + p, 1);
            push_md(make_tob(instr_a, 1, 1000, 1, 1010));
            push_md(make_tob(instr_b, 1, 990, 1, 1000));
            wait_quiet();
            expect_one_of(a, b, $sformatf("legs in shards %0d and %0d", pairs[p][0], pairs[p][1]));
        end

        // DR-02: A in shard 0 and B in shard 1 cross together while B's fire
        // waits behind fillers. A releases, B's fire is suppressed when it is
        // admitted, and only then is the group closed and used again.
        leg_ok(a, instr_at(0, 5), 0, 1005, 30, 0);
        wait_settled(instr_at(1, 6));
        for (int k = 0; k < SLOTS; k++) begin
            fillers.push_back(place(instr_at(1, 6), 0, 0, 1001 + k));
            fillers.push_back(place(instr_at(1, 6), 1, 0, 998 - k));
        end
        foreach (fillers[k])
            expect_final(fillers[k], RSP_ACCEPTED);
        leg_ok(b, instr_at(1, 7), 0, 1005, 30, 1);
        ord_mode   = 3;
        ord_tokens = 0;
        push_md(make_tob(instr_at(1, 6), 1, 900, 1, 1100));
        push_md(make_tob(instr_at(0, 5), 1, 900, 1, 1100));
        push_md(make_tob(instr_at(1, 7), 1, 900, 1, 1100));
        wait_cycles(60);
        ord_tokens = 1;
        wait_cycles(20);
        if (!released(a))
            fail("DR-02: the oldest leg was not the first child order");
        if (suppressed(b) || released(b))
            fail("DR-02: leg B ended while its fire was held behind the fillers");
        ord_mode = 0;
        wait_quiet();
        if (released(b) || !suppressed(b))
            fail("DR-02: the held fire of leg B must be suppressed");
        close_expect(30, instr_at(0, 5), instr_at(1, 7));
        leg_ok(c, instr_at(2, 5), 0, 1005, 30, 0);
        leg_ok(d, instr_at(3, 5), 0, 1005, 30, 1);
        send_update(make_tob(instr_at(2, 5), 1, 900, 1, 1100));
        wait_quiet();
        if (!released(c) || released(d) || !suppressed(d))
            fail("DR-02: the reused group must release leg C alone");
        close_expect(30, instr_at(2, 5), instr_at(3, 5));

        // replaced leg (review case): cancel B, place B again, A releases, then B crosses
        leg_ok(a, instr_at(0, 10), 0, 1005, 40, 0);
        leg_ok(b, instr_at(1, 10), 0, 1005, 40, 1);
        cancel_expect(b, instr_at(1, 10), 0, RSP_CANCELLED);
        leg_ok(c, instr_at(1, 10), 0, 1006, 40, 1);
        send_update(make_tob(instr_at(0, 10), 1, 900, 1, 1010));
        while (!released(a) && core_state == CORE_LIVE && cycle < max_cycles)
            @(posedge clk);
        send_update(make_tob(instr_at(1, 10), 1, 900, 1, 1010));
        wait_quiet();
        if (!released(a) || released(c) || !suppressed(c))
            fail("replaced leg: expected exactly one child order, from leg A");

        // replaced leg crossing in the cycle after the winner
        leg_ok(a, instr_at(2, 10), 0, 1005, 41, 0);
        leg_ok(b, instr_at(3, 10), 0, 1005, 41, 1);
        cancel_expect(b, instr_at(3, 10), 0, RSP_CANCELLED);
        leg_ok(c, instr_at(3, 10), 0, 1006, 41, 1);
        push_md(make_tob(instr_at(2, 10), 1, 900, 1, 1010));
        push_md(make_tob(instr_at(3, 10), 1, 900, 1, 1010));
        wait_quiet();
        expect_one_of(a, c, "replaced leg racing the winner");

        // rejected leg retried
        leg_ok(a, instr_at(2, 12), 0, 1005, 50, 0);
        fill_row(instr_at(3, 12), 0, SLOTS, fillers);
        place_expect(b, instr_at(3, 12), 0, 0, 1010, 1, 50, 1, RSP_REJECTED, WHY_ROW_FULL);
        cancel_expect(fillers[0], instr_at(3, 12), 0, RSP_CANCELLED);
        leg_ok(b, instr_at(3, 12), 0, 1010, 50, 1);
        send_update(make_tob(instr_at(3, 12), 1, 900, 1, 1010));
        wait_quiet();
        if (!released(b) || !suppressed(a))
            fail("rejected leg retried: expected B to release and A to be cancelled");

        // arm after release: leg 0 placed again on its own instrument
        leg_ok(c, instr_at(2, 12), 0, 1005, 50, 0);
        wait_quiet();
        if (!suppressed(c) || released(c))
            fail("arm after release: the new leg must get OCO_CANCELLED");

        // CLOSE of released, armed and free groups
        close_expect(50, instr_at(2, 12), instr_at(3, 12));
        leg_ok(a, instr_at(1, 20), 0, 1005, 60, 0);
        leg_ok(b, instr_at(2, 20), 1, 995, 60, 1);
        cancel_expect(a, instr_at(1, 20), 0, RSP_CANCELLED);
        cancel_expect(b, instr_at(2, 20), 1, RSP_CANCELLED);
        close_expect(60, instr_at(1, 20), instr_at(2, 20));
        wait_quiet();
        if (suppressed(a) || suppressed(b) || released(a) || released(b))
            fail("CLOSE of an armed group: cancelled legs must end once, with CANCELLED");
        close_expect(61, instr_at(0, 0), instr_at(0, 0));

        // A releases while a client CANCEL of B races the link's cancel of B.
        // CLOSE follows the last outcome at once, so a link cancel can still
        // be unanswered, and the group is used again straight away.
        for (int k = 0; k < 4; k++) begin
            int instr_a = instr_at(k, 40);
            int instr_b = instr_at((k + 1) % 4, 40);
            int group = 90 + k;
            int waited = 0;
            leg_ok(a, instr_a, 0, 1005, group, 0);
            leg_ok(b, instr_b, 1, 995, group, 1);
            send_update(make_tob(instr_a, 1, 900, 1, 1010));
            wait_cycles(24 + 6 * k);
            void'(cancel(b, instr_b, 1));
            while (!(released(a) && final_rsp.exists(b) && model.group_ended(group)) && waited < 2000) begin
                @(posedge clk);
                waited++;
            end
            $display("oco: race %0d, cancel of B answered %s", k,
                     final_rsp.exists(b) ? code_name(rsp_code(final_rsp[b])) : "nothing");
            close_expect(group, instr_a, instr_b);
            leg_ok(c, instr_a, 0, 1005, group, 0);
            leg_ok(d, instr_b, 1, 995, group, 1);
            send_update(make_tob(instr_b, 1, 990, 1, 1010));
            wait_quiet();
            if (!released(a) || released(b) || !released(d) || released(c) || !suppressed(c))
                fail($sformatf("CLOSE after a cancel race, group %0d: wrong outcome in the first or second use", group));
            close_expect(group, instr_a, instr_b);
        end

        // reuse after CLOSE
        leg_ok(a, instr_at(1, 20), 0, 1005, 60, 0);
        leg_ok(b, instr_at(2, 20), 1, 995, 60, 1);
        send_update(make_tob(instr_at(2, 20), 1, 990, 1, 1000));
        wait_quiet();
        if (!released(b) || !suppressed(a))
            fail("reuse after CLOSE: expected B to release");

        // legs in one shard, on two updates in a row: the earlier update wins
        leg_ok(a, instr_at(3, 30), 0, 1005, 70, 0);
        leg_ok(b, instr_at(3, 31), 0, 1005, 70, 1);
        push_md(make_tob(instr_at(3, 31), 1, 900, 1, 1010));
        push_md(make_tob(instr_at(3, 30), 1, 900, 1, 1010));
        wait_quiet();
        if (!released(b) || !suppressed(a))
            fail("one shard, two updates: the leg of the earlier update must release");

        // link responses backed up: suppressed fires and CLOSEs with rsp_ready low for long stretches
        begin
            int first_legs[$], second_legs[$], closes[$], rows[$];
            for (int s = 0; s < 4; s++)
                for (int r = 48; r < 64; r++) begin
                    rows.push_back(instr_at(s, r));
                    wait_settled(instr_at(s, r));
                end
            foreach (rows[k])
                for (int j = 0; j < 3; j++) begin
                    int group = 600 + 3 * k + j;
                    first_legs.push_back(place(rows[k], 0, urange(0, 1), 1005 + j, 1, group, j % 2));
                    second_legs.push_back(place(rows[k], 0, urange(0, 1), 1001 + j, 1, group, 1 - j % 2));
                end
            foreach (first_legs[k]) begin
                expect_final(first_legs[k], RSP_ACCEPTED);
                expect_final(second_legs[k], RSP_ACCEPTED);
            end
            rsp_mode = 1;
            foreach (rows[k])
                push_md(make_tob(rows[k], 1, 900, 1, 1010));
            wait_cycles(300);
            rsp_mode    = 2;
            rsp_percent = 30;
            wait_cycles(150);
            rsp_mode = 1;
            wait_cycles(200);
            rsp_mode    = 2;
            rsp_percent = 50;
            wait_quiet(3000);
            foreach (first_legs[k])
                if (!released(first_legs[k]) || suppressed(first_legs[k]) ||
                    released(second_legs[k]) || !suppressed(second_legs[k]))
                    fail($sformatf("backed-up link responses: group %0d gave a wrong outcome", 600 + k));
            rsp_mode = 1;
            foreach (rows[k])
                for (int j = 0; j < 3; j++) begin
                    closes.push_back(next_handle + 1);
                    close_group(600 + 3 * k + j, rows[k], rows[k]);
                end
            wait_cycles(200);
            rsp_mode    = 2;
            rsp_percent = 20;
            wait_quiet(3000);
            foreach (closes[k])
                if (!final_rsp.exists(closes[k]) || rsp_code(final_rsp[closes[k]]) != RSP_CLOSED)
                    fail($sformatf("backed-up link responses: no GROUP_CLOSED for group %0d", 600 + k));
            rsp_mode = 0;
        end

        // random OCO-heavy mix with stalls on both output streams
        group_first = 200;
        group_last  = 260;
        reset_generators();
        ord_mode    = 2;
        ord_percent = 60;
        rsp_mode    = 2;
        rsp_percent = 70;
        start_mix();
        wait_cycles(3000);
        stop_mix();
        ord_mode = 0;
        rsp_mode = 0;

        // link pipeline hazards
        wait_quiet();
        release_meets_arm();
        answers_in_every_slot();
        close_while_finishing();
    endtask

    // ------------------------------------------------------------------------
    // full: rows, store, queues and backpressure
    // ------------------------------------------------------------------------

    // Placements into a shard with no fire or cancel in flight take the
    // lowest free store indices in order.
    function automatic void expect_indices(int handles[$], int first, string what);
        foreach (handles[k])
            if (!accepted_index.exists(handles[k]) || accepted_index[handles[k]] != first + k) begin
                fail($sformatf("store index, %s: placement %0d took %0d, expected %0d", what, k,
                               accepted_index.exists(handles[k]) ? accepted_index[handles[k]] : -1, first + k));
                return;
            end
    endfunction

    task automatic test_full();
        int handles[$], more[$], legs[$], h;
        init_prices();

        // ROW_FULL at SLOTS, on each side, and for an OCO leg
        fill_row(instr_at(0, 30), 0, SLOTS, handles);
        place_expect(h, instr_at(0, 30), 0, 0, 900100, 0, 0, 0, RSP_REJECTED, WHY_ROW_FULL);
        fill_row(instr_at(0, 30), 1, SLOTS - 1, handles);
        place_ok(h, instr_at(0, 30), 1, 5);
        place_expect(h, instr_at(0, 30), 1, 1, 4, 0, 0, 0, RSP_REJECTED, WHY_ROW_FULL);
        place_expect(h, instr_at(0, 30), 0, 1, 900200, 1, 77, 0, RSP_REJECTED, WHY_ROW_FULL);

        // STORE_FULL at 512 entries in shard 2, rows filled from row 0
        handles.delete();
        for (int r = 0; r < 64 && handles.size() < 512; r++)
            for (int side = 0; side < 2; side++)
                for (int k = 0; k < SLOTS && handles.size() < 512; k++)
                    handles.push_back(place(instr_at(2, r), side, 0, side == 0 ? 900000 + k : 10 + k));
        foreach (handles[k])
            expect_final(handles[k], RSP_ACCEPTED);
        expect_indices(handles, 0, "fresh shard");
        place_expect(h, instr_at(2, 63), 1, 0, 10, 0, 0, 0, RSP_REJECTED, WHY_STORE_FULL);
        place_expect(h, instr_at(2, 0), 0, 0, 900100, 0, 0, 0, RSP_REJECTED, WHY_ROW_FULL);
        place_expect(h, instr_at(2, 1), 1, 0, 5, 1, 78, 1, RSP_REJECTED, WHY_ROW_FULL);
        send_update(make_tob(instr_at(2, 5), 1, 900000, 1, 999999));
        wait_quiet();
        more.delete();
        for (int k = 0; k < SLOTS; k++)
            more.push_back(place(instr_at(2, 63), 0, 0, 900000 + k));
        foreach (more[k])
            expect_final(more[k], RSP_ACCEPTED);
        expect_indices(more, 5 * 2 * SLOTS, "after the fires of row 5");
        place_expect(h, instr_at(2, 62), 1, 0, 10, 0, 0, 0, RSP_REJECTED, WHY_STORE_FULL);

        // removed entries are taken again lowest first, in both banks
        cancel_expect(handles[300], instr_at(2, 300 / (2 * SLOTS)), 0, RSP_CANCELLED);
        cancel_expect(handles[256], instr_at(2, 256 / (2 * SLOTS)), 0, RSP_CANCELLED);
        cancel_expect(handles[3], instr_at(2, 0), 0, RSP_CANCELLED);
        more.delete();
        more.push_back(place(instr_at(2, 0), 0, 0, 900010));
        more.push_back(place(instr_at(2, 18), 0, 0, 900010));
        more.push_back(place(instr_at(2, 21), 0, 0, 900010));
        foreach (more[k])
            expect_final(more[k], RSP_ACCEPTED);
        if (accepted_index[more[0]] != 3 || accepted_index[more[1]] != 256 || accepted_index[more[2]] != 300)
            fail($sformatf("store index: freed 3, 256 and 300 were taken as %0d, %0d and %0d",
                           accepted_index[more[0]], accepted_index[more[1]], accepted_index[more[2]]));
        place_expect(h, instr_at(2, 62), 1, 0, 10, 0, 0, 0, RSP_REJECTED, WHY_STORE_FULL);

        // DR-03: three back-to-back updates in one shard, each crossing full rows
        for (int r = 33; r < 36; r++) begin
            for (int k = 0; k < SLOTS; k++) begin
                more.push_back(place(instr_at(0, r), 0, k % 2, 1001 + k));
                more.push_back(place(instr_at(0, r), 1, k % 2, 999 - k));
            end
        end
        foreach (more[k])
            expect_final(more[k], RSP_ACCEPTED);
        for (int r = 33; r < 36; r++)
            push_md(make_tob(instr_at(0, r), 1, 900, 1, 1100));
        wait_quiet();

        // the same burst with the fire lane stalled at random
        more.delete();
        for (int r = 36; r < 39; r++)
            for (int k = 0; k < SLOTS; k++) begin
                more.push_back(place(instr_at(0, r), 0, 0, 1001 + k));
                more.push_back(place(instr_at(0, r), 1, 0, 999 - k));
            end
        foreach (more[k])
            expect_final(more[k], RSP_ACCEPTED);
        ord_mode    = 2;
        ord_percent = 30;
        for (int r = 36; r < 39; r++)
            push_md(make_tob(instr_at(0, r), 1, 900, 1, 1100));
        wait_quiet();
        ord_mode = 0;

        // DR-06: rsp and ord held low with a full fire queue and OCO placements in flight
        more.delete();
        for (int r = 40; r < 46; r++)
            for (int k = 0; k < SLOTS; k++) begin
                more.push_back(place(instr_at(1, r), 0, 1, 1001 + k));
                more.push_back(place(instr_at(1, r), 1, 1, 999 - k));
            end
        foreach (more[k])
            expect_final(more[k], RSP_ACCEPTED);
        ord_mode = 1;
        rsp_mode = 1;
        begin
            longint ready_low_start = md_transfers;
            for (int r = 40; r < 46; r++)
                push_md(make_tob(instr_at(1, r), 1, 900, 1, 1100));
            for (int k = 0; k < 24; k++)
                push_md(make_tob(instr_at(1, 50 + k % 8), 1, 10, 1, 20));
            for (int r = 46; r < 50; r++) begin
                legs.push_back(place(instr_at(1, r), 0, 0, 1005, 1, 80 + r, 0));
                legs.push_back(place(instr_at(3, r), 1, 0, 995, 1, 80 + r, 1));
                void'(place(instr_at(0, r), 0, 0, 1005));
            end
            wait_cycles(400);
            $display("full: %0d of %0d updates taken while ord and rsp were held",
                     md_transfers - ready_low_start, 30);
            if (drivers_idle())
                fail("full: nothing backed up while ord and rsp were held");
        end
        rsp_mode = 0;
        wait_cycles(50);
        ord_mode    = 2;
        ord_percent = 50;
        wait_cycles(200);
        ord_mode = 0;
        wait_quiet();
        foreach (legs[k])
            if (!final_rsp.exists(legs[k]) || rsp_code(final_rsp[legs[k]]) != RSP_ACCEPTED)
                fail($sformatf("DR-06: OCO leg %0d not accepted", legs[k]));
        for (int r = 46; r < 50; r++)
            send_update(make_tob(instr_at(1, r), 1, 900, 1, 1100));
        wait_quiet();
        for (int k = 0; k < legs.size(); k += 2)
            if (!released(legs[k]) || !suppressed(legs[k + 1]))
                fail($sformatf("DR-06: group %0d gave a wrong outcome", 80 + 46 + k / 2));

        full_row_then_last_entry();
        cancel_then_last_entry();
    endtask

    // A placement refused for a full row holds its store entry until its
    // answer leaves. A placement that follows it by 1 to 4 cycles, with the
    // last free entry being that one, is still ACCEPTED with the entry
    // (interface section 4, PLACE; STORE_FULL only with 512 entries in use).
    // From a core reset: 511 triggers in shard 2, a full buy side on row 63
    // and nothing on row 62's sell side; then, at each spacing, a placement
    // on the full side and one on row 62's sell side, spaced by placements
    // in shard 0.
    task automatic full_row_then_last_entry();
        int handles[$], fillers[$], h_full, h_last, used;
        wait_quiet();
        core_reset();
        wait_core_live();
        wait_quiet();

        for (int k = 0; k < SLOTS; k++)
            handles.push_back(place(instr_at(2, 63), 0, 0, 900000 + k));
        for (int r = 0; r < 62 && handles.size() < 511; r++)
            for (int side = 0; side < 2; side++)
                for (int k = 0; k < SLOTS && handles.size() < 511; k++)
                    handles.push_back(place(instr_at(2, r), side, 0, side == 0 ? 900000 + k : 10 + k));
        foreach (handles[k])
            expect_final(handles[k], RSP_ACCEPTED);
        expect_indices(handles, 0, "511 triggers after a core reset");
        wait_quiet();

        for (int spacing = 1; spacing <= 4; spacing++) begin
            h_full = place(instr_at(2, 63), 0, 0, 900100);
            for (int k = 1; k < spacing; k++)
                fillers.push_back(place(instr_at(0, used / SLOTS), 0, 0, 900000 + used++ % SLOTS));
            h_last = place(instr_at(2, 62), 1, 0, 10);
            expect_final(h_full, RSP_REJECTED, WHY_ROW_FULL);
            expect_final(h_last, RSP_ACCEPTED);
            if (accepted_index.exists(h_last) && accepted_index[h_last] != 511)
                fail($sformatf("last store entry, spacing %0d: took index %0d, expected 511",
                               spacing, accepted_index[h_last]));
            wait_quiet();
            if (accepted_index.exists(h_last))
                cancel_expect(h_last, instr_at(2, 62), 1, RSP_CANCELLED);
            wait_quiet();
        end
        foreach (fillers[k])
            expect_final(fillers[k], RSP_ACCEPTED);
    endtask

    // A placement accepted after a CANCEL that removes a trigger of its shard
    // takes effect after that removal, so at a full store it finds the freed
    // entry and is ACCEPTED with its index (interface sections 4 and 5;
    // STORE_FULL only with 512 entries in use). From a core reset: 512
    // triggers in shard 3, four on each side of every row; then, at each
    // spacing of 1 to 4 cycles, a CANCEL of one buy trigger and a buy
    // placement on another row, spaced by placements in shard 0.
    task automatic cancel_then_last_entry();
        int handles[$], fillers[$], h_cxl, h_new, used;
        wait_quiet();
        core_reset();
        wait_core_live();
        wait_quiet();

        for (int r = 0; r < 64; r++)
            for (int side = 0; side < 2; side++)
                for (int k = 0; k < 4; k++)
                    handles.push_back(place(instr_at(3, r), side, 0, side == 0 ? 900000 + k : 10 + k));
        foreach (handles[k])
            expect_final(handles[k], RSP_ACCEPTED);
        expect_indices(handles, 0, "512 triggers after a core reset");
        wait_quiet();

        for (int spacing = 1; spacing <= 4; spacing++) begin
            h_cxl = handles[4 * spacing * 8 + 1];
            void'(cancel(h_cxl, instr_at(3, 4 * spacing), 0));
            for (int k = 1; k < spacing; k++)
                fillers.push_back(place(instr_at(0, used / SLOTS), 0, 0, 900000 + used++ % SLOTS));
            h_new = place(instr_at(3, spacing), 0, 0, 900100 + spacing);
            expect_final(h_cxl, RSP_CANCELLED);
            expect_final(h_new, RSP_ACCEPTED);
            if (accepted_index.exists(h_new) && accepted_index[h_new] != accepted_index[h_cxl])
                fail($sformatf("freed store entry, spacing %0d: took index %0d, expected %0d",
                               spacing, accepted_index[h_new], accepted_index[h_cxl]));
            wait_quiet();
            // a refused placement leaves the freed entry empty: fill it, so
            // that each spacing starts from a full store
            if (!accepted_index.exists(h_new)) begin
                h_new = place(instr_at(3, spacing), 0, 0, 900200 + spacing);
                expect_final(h_new, RSP_ACCEPTED);
                wait_quiet();
            end
        end
        foreach (fillers[k])
            expect_final(fillers[k], RSP_ACCEPTED);
    endtask

    // ------------------------------------------------------------------------
    // cancel: client and link cancels, index reuse (DR-01)
    // ------------------------------------------------------------------------

    task automatic test_cancel();
        int t1, t2, t3, u, a, b, uses[$], bogus;
        init_prices();

        // cancel found and not found
        place_ok(t1, instr_at(3, 1), 0, 1005);
        cancel_expect(t1, instr_at(3, 1), 0, RSP_CANCELLED);
        cancel_expect(t1, instr_at(3, 1), 0, RSP_NOT_FOUND);
        place_ok(t2, instr_at(3, 1), 1, 995);
        bogus = new_handle();
        push_cmd(make_cancel(instr_at(3, 1), 1, accepted_index[t2], bogus));
        expect_final(bogus, RSP_NOT_FOUND);
        cancel_expect(t2, instr_at(3, 1), 0, RSP_NOT_FOUND);
        final_rsp.delete(t2);
        push_cmd(make_cancel(instr_at(3, 1), 1, (accepted_index[t2] + 7) % 512, t2));
        expect_final(t2, RSP_NOT_FOUND);
        final_rsp.delete(t2);
        push_cmd(make_cancel(instr_at(3, 2), 1, accepted_index[t2], t2));
        expect_final(t2, RSP_NOT_FOUND);
        send_update(make_tob(instr_at(3, 1), 1, 990, 1, 1000));
        wait_quiet();
        if (!released(t2))
            fail("cancel: the trigger missed by wrong cancels must still fire");

        // DR-01 and review case: late client cancel after the fire, index reused by another client
        place_ok(t3, instr_at(3, 4), 0, 1005);
        send_update(make_tob(instr_at(3, 4), 1, 900, 1, 1010));
        wait_quiet();
        wait_settled(instr_at(3, 4));
        for (int k = 0; k < 20 && (uses.size() == 0 || accepted_index[uses[$]] != accepted_index[t3]); k++) begin
            int row = 4 + k / SLOTS;
            place_ok(u, instr_at(3, row), 0, 2000 + k);
            uses.push_back(u);
        end
        if (accepted_index[uses[$]] != accepted_index[t3])
            $display("cancel: DR-01 index %0d was not reused in %0d placements", accepted_index[t3], uses.size());
        u = uses[$];
        final_rsp.delete(t3);
        push_cmd(make_cancel(instr_at(3, 4), 0, accepted_index[t3], t3));
        expect_final(t3, RSP_NOT_FOUND);
        cancel_expect(u, instr_at(3, 4 + (uses.size() - 1) / SLOTS), 0, RSP_CANCELLED);

        // DR-01: the link's cancel of a losing leg meets a reused index
        leg_ok(a, instr_at(0, 3), 0, 1005, 90, 0);
        leg_ok(b, instr_at(1, 3), 0, 1005, 90, 1);
        ord_mode = 1;
        push_md(make_tob(instr_at(0, 3), 1, 900, 1, 1010));
        push_md(make_tob(instr_at(1, 3), 1, 900, 1, 1010));
        wait_cycles(80);
        relax_settle = 1;
        uses.delete();
        for (int k = 0; k < 7; k++) begin
            uses.push_back(place(instr_at(0, 3), 0, 0, 3000 + k));
            uses.push_back(place(instr_at(1, 3), 0, 0, 3000 + k));
        end
        foreach (uses[k])
            expect_final(uses[k], RSP_ACCEPTED);
        relax_settle = 0;
        begin
            bit reused = 0;
            foreach (uses[k])
                if (accepted_index[uses[k]] == accepted_index[a] || accepted_index[uses[k]] == accepted_index[b])
                    reused = 1;
            if (reused)
                $display("cancel: DR-01 link cancel met a reused index");
            else
                $display("cancel: DR-01 link cancel did not meet a reused index");
        end
        ord_mode = 0;
        wait_quiet();
        expect_one_of(a, b, "DR-01 link cancel");
        send_update(make_tob(instr_at(0, 3), 1, 900, 1, 3100));
        send_update(make_tob(instr_at(1, 3), 1, 900, 1, 3100));
        wait_quiet();
        foreach (uses[k])
            if (!released(uses[k]))
                fail($sformatf("DR-01: trigger %0d on a reused index was removed", uses[k]));

        // random mix with CLOSE and group reuse
        reset_generators();
        start_mix();
        wait_cycles(2500);
        stop_mix();
    endtask

    // ------------------------------------------------------------------------
    // sides: absent references, equality, price limits, double-trigger flag
    // ------------------------------------------------------------------------

    task automatic test_sides();
        int t1, t2, a, b, buys[2], sells[2];
        int instr;
        bit [27:0] prints[64];
        init_prices();
        foreach (prints[k])
            prints[k] = 28'hFFF_FFFF;

        // absent reference fires nothing, whatever its price field holds (review case)
        instr = instr_at(2, 1);
        place_ok(buys[0], instr, 0, 1005);
        place_ok(buys[1], instr, 0, 1010);
        place_ok(sells[0], instr, 1, 995);
        place_ok(sells[1], instr, 1, 990);
        send_update(make_tob(instr, 0, 0, 1, 1000));
        send_update(make_tob(instr, 1, 1000, 0, 20'hFFFFF));
        send_update(make_tob(instr, 0, 0, 0, 20'hFFFFF));
        send_update(make_trade(instr, 0, 0));
        send_update(make_trade(instr, 0, 20'hFFFFF));
        begin
            bit [127:0] m = make_trade(instr, 1, 1000);
            m[10]    = 1;
            m[50:31] = 20'hFFFFF;
            send_update(m);
        end
        wait_quiet();
        if (released(buys[0]) || released(buys[1]) || released(sells[0]) || released(sells[1]))
            fail("sides: an absent or ignored reference fired a trigger");

        // equality at the stop price, top of book then last trade
        send_update(make_tob(instr, 0, 0, 1, 1005));
        send_update(make_tob(instr, 1, 995, 0, 0));
        wait_quiet();
        if (!released(buys[0]) || released(buys[1]) || !released(sells[0]) || released(sells[1]))
            fail("sides: equality at the stop price");
        send_update(make_trade(instr, 1, 1010));
        send_update(make_trade(instr, 1, 990));
        wait_quiet();
        if (!released(buys[1]) || !released(sells[1]))
            fail("sides: last trade at the stop price");

        // last trade crosses both sides at once
        instr = instr_at(2, 3);
        place_ok(buys[0], instr, 0, 1000);
        place_ok(sells[0], instr, 1, 1000);
        send_update(make_trade(instr, 1, 1000));
        wait_quiet();

        // price limits 0 and 2^20 - 1
        instr = instr_at(2, 5);
        place_ok(buys[0], instr, 0, 0);
        place_ok(sells[0], instr, 1, 20'hFFFFF);
        place_ok(buys[1], instr, 0, 20'hFFFFF);
        place_ok(sells[1], instr, 1, 0);
        send_update(make_tob(instr, 0, 20'hFFFFF, 0, 0));
        wait_quiet();
        if (released(buys[0]) || released(sells[0]))
            fail("sides: stop 0 or 2^20 - 1 fired with no reference");
        send_update(make_tob(instr, 1, 20'hFFFFF, 1, 0));
        send_update(make_tob(instr, 1, 1, 1, 20'hFFFFE));
        wait_quiet();
        if (!released(buys[0]) || !released(sells[0]) || released(buys[1]) || released(sells[1]))
            fail("sides: price limits, first crossing");
        send_update(make_tob(instr, 1, 0, 1, 20'hFFFFF));
        wait_quiet();
        if (!released(buys[1]) || !released(sells[1]))
            fail("sides: price limits, second crossing");

        // double-trigger flag: ignored by the base revision, modelled behind the switch
        instr = instr_at(2, 2);
        wait_settled(instr);
        a  = place(instr, 0, 0, 1005, 0, 0, 0, 1);
        b  = place(instr, 0, 1, 1006);
        t1 = place(instr, 1, 0, 995, 0, 0, 0, 1);
        t2 = place(instr, 0, 0, 1020, 0, 0, 0, 1);
        expect_final(a, RSP_ACCEPTED);
        expect_final(b, RSP_ACCEPTED);
        expect_final(t1, RSP_ACCEPTED);
        expect_final(t2, RSP_ACCEPTED);
        $readmemh("tests/cases/double_trigger_prints.hex", prints);
        if (prints[0] === 28'hFFF_FFFF)
            fail("tests/cases/double_trigger_prints.hex is missing or empty");
        foreach (prints[k]) begin
            if (prints[k] === 28'hFFF_FFFF)
                break;
            if (prints[k][24])
                send_update(make_trade(instr, prints[k][20], prints[k][19:0]));
            else
                send_update(make_tob(instr, prints[k][20], prints[k][19:0], prints[k][20], prints[k][19:0]));
        end
        wait_quiet();
    endtask

    // ------------------------------------------------------------------------
    // seq: preset, ordering, saturation, reset (DR-05)
    // ------------------------------------------------------------------------

    task automatic test_sequence();
        int t[$], h;
        int instr = instr_at(1, 1);
        bit [31:0] value;
        int result;
        init_prices();

        // fires leave by sequence, not by row position, across 2^32
        place_ok(h, instr, 0, 1005);
        t.push_back(h);
        wait_quiet();
        load_sequence(38'h0_FFFF_FFFE);
        place_ok(h, instr, 0, 1003);
        t.push_back(h);
        place_ok(h, instr, 0, 1001);
        t.push_back(h);
        place_ok(h, instr, 0, 1000);
        t.push_back(h);
        expect_read(REG_SEQ_HI, 32'h1, "SEQ_HI after 2^32");
        expect_read(REG_SEQ_LO, 32'h1, "SEQ_LO after 2^32");
        send_update(make_tob(instr, 0, 0, 1, 1010));
        wait_quiet();
        for (int k = 1; k < t.size(); k++)
            if (!released(t[k]) || !released(t[k - 1]) || ord_cycle[t[k]] <= ord_cycle[t[k - 1]])
                fail("DR-05: fires across the preset did not leave in sequence order");

        // a shard reject uses a sequence number
        fill_row(instr_at(1, 2), 0, SLOTS, t);
        place_expect(h, instr_at(1, 2), 0, 0, 900100, 0, 0, 0, RSP_REJECTED, WHY_ROW_FULL);
        place_ok(h, instr_at(1, 3), 0, 1005);
        send_update(make_tob(instr_at(1, 3), 0, 0, 1, 1005));
        wait_quiet();

        // SEQ_HI is staging on write and counter bits on read
        expect_write(REG_SEQ_HI, 32'h5, "SEQ_HI staging");
        expect_read(REG_SEQ_HI, 32'h1, "SEQ_HI reads the counter");

        // saturation
        load_sequence(SEQ_LIMIT - 2);
        place_ok(h, instr_at(1, 4), 0, 1005);
        t.delete();
        t.push_back(h);
        place_ok(h, instr_at(1, 4), 0, 1004);
        t.push_back(h);
        expect_read(REG_STATUS, 32'h3, "STATUS saturated");
        expect_read(REG_SEQ_HI, 32'h3F, "SEQ_HI saturated");
        expect_read(REG_SEQ_LO, 32'hFFFF_FFFF, "SEQ_LO saturated");
        place_expect(h, instr_at(1, 4), 0, 0, 1003, 0, 0, 0, RSP_REJECTED, WHY_SATURATED);
        place_expect(h, instr_at(2, 4), 1, 0, 995, 1, 33, 0, RSP_REJECTED, WHY_SATURATED);
        place_expect(h, instr_at(0, 4), 1, 0, 995, 0, 0, 0, RSP_REJECTED, WHY_SATURATED);
        cancel_expect(t[1], instr_at(1, 4), 0, RSP_CANCELLED);
        close_expect(33, instr_at(2, 4), instr_at(2, 4));
        send_update(make_tob(instr_at(1, 4), 0, 0, 1, 1010));
        wait_quiet();
        expect_read(REG_SEQ_LO, 32'hFFFF_FFFF, "SEQ_LO stays saturated");

        // a load does not end saturation
        load_sequence({6'h0, 32'h40});
        expect_read(REG_SEQ_LO, 32'h40, "SEQ_LO loaded while saturated");
        expect_read(REG_STATUS, 32'h3, "STATUS saturated after a load");
        place_expect(h, instr_at(1, 5), 0, 0, 1005, 0, 0, 0, RSP_REJECTED, WHY_SATURATED);
        expect_read(REG_SEQ_LO, 32'h40, "SEQ_LO after a saturated reject");

        // core reset clears the counter and the saturation
        core_reset();
        wait_core_live();
        wait_cycles(10);
        expect_read(REG_STATUS, 32'h1, "STATUS after core reset");
        expect_read(REG_SEQ_LO, 32'h0, "SEQ_LO after core reset");
        expect_read(REG_SEQ_HI, 32'h0, "SEQ_HI after core reset");
        place_ok(h, instr_at(1, 4), 0, 1005);
        send_update(make_tob(instr_at(1, 4), 0, 0, 1, 1010));
        wait_quiet();
        if (!released(h) || ord_seen_data[h][115:78] != 0)
            fail("DR-05: first placement after core reset must have sequence 0");

        // load with staging, then read back
        expect_write(REG_SEQ_HI, 32'h5, "SEQ_HI staging");
        expect_read(REG_SEQ_HI, 32'h0, "SEQ_HI before the load");
        load_sequence({6'h5, 32'h7});
        expect_read(REG_SEQ_HI, 32'h5, "SEQ_HI after the load");
        expect_read(REG_SEQ_LO, 32'h7, "SEQ_LO after the load");
        place_ok(h, instr_at(3, 9), 1, 995);
        send_update(make_tob(instr_at(3, 9), 1, 990, 0, 0));
        wait_quiet();
    endtask

    // ------------------------------------------------------------------------
    // rate: review cases on fire rate and update rate
    // ------------------------------------------------------------------------

    task automatic test_throughput();
        int winners[$], losers[$], winner_instr[$];
        int eight[$];
        longint first_order, last_order;
        longint first_update, last_update, count_before;
        real rate;
        int n = 0;
        init_prices();

        // review case (a): 400 OCO pairs, winners in shards 1 to 3, losers all in shard 0
        for (int k = 0; k < 400; k++) begin
            int shard = 1 + k % 3;
            int slot  = k / 3;
            int instr = instr_at(shard, slot / (2 * SLOTS));
            int side  = (slot % (2 * SLOTS)) / SLOTS;
            int stop  = side == 0 ? 1001 + slot % SLOTS : 999 - slot % SLOTS;
            int loser = instr_at(0, k / (2 * SLOTS));
            int loser_side = (k % (2 * SLOTS)) / SLOTS;
            if (winner_instr.size() == 0 || winner_instr[$] != instr) begin
                bit known = 0;
                foreach (winner_instr[j])
                    if (winner_instr[j] == instr)
                        known = 1;
                if (!known)
                    winner_instr.push_back(instr);
            end
            winners.push_back(place(instr, side, 0, stop, 1, 100 + k, 0));
            losers.push_back(place(loser, loser_side, 0, loser_side == 0 ? 900000 + k % SLOTS : 10 + k % SLOTS,
                                   1, 100 + k, 1));
        end
        foreach (winners[k]) begin
            expect_final(winners[k], RSP_ACCEPTED);
            expect_final(losers[k], RSP_ACCEPTED);
        end
        wait_cycles(20);
        foreach (winner_instr[k])
            push_md(make_tob(winner_instr[k], 1, 900, 1, 1100));
        wait_quiet();
        first_order = 64'h7FFF_FFFF_FFFF_FFFF;
        last_order  = 0;
        foreach (winners[k]) begin
            if (!released(winners[k]) || !suppressed(losers[k]))
                fail($sformatf("rate: pair %0d gave a wrong outcome", k));
            else begin
                if (ord_cycle[winners[k]] < first_order) first_order = ord_cycle[winners[k]];
                if (ord_cycle[winners[k]] > last_order)  last_order  = ord_cycle[winners[k]];
            end
        end
        rate = 1000.0 * 400.0 / real'(last_order - first_order + 1);
        $display("rate: 400 OCO child orders in %0d cycles, %0.1f per 1,000 cycles",
                 last_order - first_order + 1, rate);
        if (rate < 950.0)
            fail($sformatf("rate: OCO child orders at %0.1f per 1,000 cycles, below 950", rate));

        // review case (b): one update firing SLOTS triggers, then updates that cross nothing, all in shard 2
        for (int k = 0; k < SLOTS; k++)
            eight.push_back(place(instr_at(2, 10), 0, 0, 1001 + k));
        foreach (eight[k])
            expect_final(eight[k], RSP_ACCEPTED);
        wait_quiet();
        count_before = md_transfers;
        push_md(make_tob(instr_at(2, 10), 1, 900, 1, 1100));
        for (int k = 0; k < 256; k++)
            push_md(make_tob(instr_at(2, 11 + k % 50), 1, 500, 1, 600));
        while (md_transfers == count_before)
            @(posedge clk);
        first_update = md_last_transfer;
        while (md_transfers < count_before + 257)
            @(posedge clk);
        last_update = md_last_transfer;
        $display("rate: 257 updates to one shard in %0d cycles", last_update - first_update + 1);
        if (last_update - first_update + 1 > 257 + 1)
            fail($sformatf("rate: 257 updates took %0d cycles, more than one write-back cycle over",
                           last_update - first_update + 1));
        wait_quiet();

        // link responses at the sustained rate
        link_response_rate();
    endtask

    // ------------------------------------------------------------------------
    // latency: one trigger per shard, both sides, both update kinds (DR-10)
    // ------------------------------------------------------------------------

    task automatic test_latency();
        int latency;
        init_prices();
        for (int s = 0; s < 4; s++)
            for (int side = 0; side < 2; side++)
                for (int kind = 0; kind < 2; kind++) begin
                    measure_latency(instr_at(s, side ? 0 : 63), side, kind, latency);
                    $display("latency: shard %0d side %0d %s %0d cycles", s, side,
                             kind ? "last trade" : "top of book", latency);
                    if (latency > LATENCY_LIMIT)
                        fail($sformatf("DR-10: latency %0d cycles in shard %0d, limit %0d",
                                       latency, s, LATENCY_LIMIT));
                end
    endtask

    // ------------------------------------------------------------------------
    // regs: registers and bus errors (DR-07)
    // ------------------------------------------------------------------------

    task automatic test_registers();
        bit [31:0] value, unused;
        int result, h, g, a, b, rows[$];
        longint before_md, before_cmd;
        bit [7:0] bad_offsets[7] = '{8'h14, 8'h18, 8'h1C, 8'h60, 8'h80, 8'hFC, 8'h02};
        bit [7:0] misaligned[6] = '{8'h05, 8'h06, 8'h0D, 8'h0E, 8'h0F, 8'h11};
        init_prices();

        expect_read(REG_ID, ID_VALUE, "ID");
        ahb_transfer(0, 32'hABCD_EF00, 0, 3'd2, value, result);
        if (result != AHB_OKAY || value != ID_VALUE)
            fail("ID with upper address bits set");
        expect_read(REG_CTRL, 32'h1, "CTRL after reset");
        expect_read(REG_STATUS, 32'h1, "STATUS after reset");
        expect_read(REG_SEQ_LO, 32'h0, "SEQ_LO after reset");
        expect_read(REG_SEQ_HI, 32'h0, "SEQ_HI after reset");
        check_counters("reset");

        // events for every counter in every shard
        for (int s = 0; s < 4; s++) begin
            place_ok(h, instr_at(s, 2), 0, 1005);
            send_update(make_tob(instr_at(s, 2), 1, 900, 1, 1010));
            fill_row(instr_at(s, 3), 1, SLOTS, rows);
            place_expect(h, instr_at(s, 3), 1, 0, 5, 0, 0, 0, RSP_REJECTED, WHY_ROW_FULL);
            leg_ok(a, instr_at(s, 4), 0, 1005, 300 + s, 0);
            leg_ok(b, instr_at((s + 1) % 4, 5), 0, 1005, 300 + s, 1);
            send_update(make_tob(instr_at(s, 4), 1, 900, 1, 1010));
            wait_quiet();
        end
        check_counters("traffic");

        // CTRL.enable holds md_ready and cmd_ready low
        expect_write(REG_CTRL, 32'h0, "CTRL disable");
        expect_read(REG_CTRL, 32'h0, "CTRL disabled");
        wait_cycles(8);
        before_md  = md_transfers;
        before_cmd = cmd_transfers;
        wait_settled(instr_at(2, 20));
        h = place(instr_at(2, 20), 0, 0, 1005);
        push_md(make_tob(instr_at(3, 20), 1, 900, 1, 1010));
        wait_cycles(100);
        if (md_transfers != before_md || cmd_transfers != before_cmd)
            fail("CTRL.enable = 0: a transfer was accepted");
        expect_write(REG_CTRL, 32'h1, "CTRL enable");
        expect_final(h, RSP_ACCEPTED);
        wait_quiet();

        // ERROR on a bad size or offset, with no effect
        for (int size = 0; size < 8; size++) begin
            if (size == 2)
                continue;
            ahb_transfer(0, {24'd0, REG_ID}, 0, 3'(size), value, result);
            if (result != AHB_ERROR)
                fail($sformatf("DR-07: read with hsize %0d gave %0d, expected ERROR", size, result));
            ahb_transfer(1, {24'd0, REG_CTRL}, 0, 3'(size), value, result);
            if (result != AHB_ERROR)
                fail($sformatf("DR-07: write with hsize %0d gave %0d, expected ERROR", size, result));
        end
        foreach (bad_offsets[k]) begin
            reg_read(bad_offsets[k], value, result);
            if (result != AHB_ERROR)
                fail($sformatf("DR-07: read of offset 0x%02h gave %0d, expected ERROR", bad_offsets[k], result));
            reg_write(bad_offsets[k], 32'h0, result);
            if (result != AHB_ERROR)
                fail($sformatf("DR-07: write of offset 0x%02h gave %0d, expected ERROR", bad_offsets[k], result));
        end
        expect_read(REG_CTRL, 32'h1, "CTRL after refused writes");

        // refused accesses to core registers change nothing
        load_sequence({6'h0, 32'h0123_4567});
        expect_write(REG_SEQ_HI, 32'h15, "SEQ_HI staging before refused writes");
        for (int size = 0; size < 8; size++) begin
            if (size == 2)
                continue;
            ahb_transfer(1, {24'd0, REG_SEQ_LO}, 32'hA5A5_0000 | size, 3'(size), value, result);
            if (result != AHB_ERROR)
                fail($sformatf("DR-07: SEQ_LO write with hsize %0d gave %0d, expected ERROR", size, result));
            ahb_transfer(1, {24'd0, REG_SEQ_HI}, 32'h3F, 3'(size), value, result);
            if (result != AHB_ERROR)
                fail($sformatf("DR-07: SEQ_HI write with hsize %0d gave %0d, expected ERROR", size, result));
            ahb_transfer(1, {24'd0, REG_CTRL}, 32'h0, 3'(size), value, result);
            if (result != AHB_ERROR)
                fail($sformatf("DR-07: CTRL write with hsize %0d gave %0d, expected ERROR", size, result));
            ahb_transfer(0, {24'd0, REG_SEQ_LO}, 0, 3'(size), value, result);
            if (result != AHB_ERROR)
                fail($sformatf("DR-07: SEQ_LO read with hsize %0d gave %0d, expected ERROR", size, result));
        end
        foreach (misaligned[k]) begin
            reg_write(misaligned[k], 32'h5A5A_0000 | k, result);
            if (result != AHB_ERROR)
                fail($sformatf("DR-07: write of offset 0x%02h gave %0d, expected ERROR", misaligned[k], result));
            reg_read(misaligned[k], value, result);
            if (result != AHB_ERROR)
                fail($sformatf("DR-07: read of offset 0x%02h gave %0d, expected ERROR", misaligned[k], result));
        end
        expect_read(REG_SEQ_LO, 32'h0123_4567, "SEQ_LO after refused writes");
        expect_read(REG_SEQ_HI, 32'h0, "SEQ_HI after refused writes");
        expect_read(REG_CTRL, 32'h1, "CTRL after refused writes to core registers");
        expect_write(REG_SEQ_LO, 32'h89, "SEQ_LO load after refused writes");
        model.load_sequence({6'h15, 32'h89});
        expect_read(REG_SEQ_HI, 32'h15, "SEQ_HI staging kept through refused writes");
        expect_read(REG_SEQ_LO, 32'h89, "SEQ_LO load after refused writes");
        check_counters("after refused accesses");

        // writes to read-only registers end OKAY and change nothing
        expect_write(REG_ID, 32'h0, "ID write");
        expect_write(REG_STATUS, 32'h0, "STATUS write");
        expect_write(REG_COUNTERS + 8'h4, 32'h0, "S0_FIRES write");
        expect_write(REG_COUNTERS + 8'h30, 32'hFFFF, "S3_UPDATES write");
        expect_read(REG_ID, ID_VALUE, "ID after a write");
        expect_read(REG_STATUS, 32'h1, "STATUS after a write");
        check_counters("after counter writes");

        // unknown opcodes
        for (int k = 0; k < 4; k++) begin
            bit [127:0] c = random_bits();
            int opcodes[4] = '{0, 4, 7, 15};
            c[3:0]    = opcodes[k];
            c[101:78] = new_handle();
            push_cmd(c);
            expect_final(c[101:78], RSP_REJECTED, WHY_BAD);
        end
        wait_quiet();
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    bit             ahb_loop_on = 0;
    bit             ahb_loop_done = 1;

    // ID always reads; core registers read or end with ERROR.
    task automatic ahb_background();
        bit [31:0] value;
        int result;
        ahb_loop_done = 0;
        while (ahb_loop_on) begin
            ahb_transfer(0, {24'd0, REG_ID}, 0, 3'd2, value, result);
            if (result == AHB_ERROR || (result == AHB_OKAY && value != ID_VALUE))
                fail($sformatf("ID read gave %0d/0x%h", result, value));
            if (!ahb_loop_on)
                break;
            ahb_transfer(0, {24'd0, REG_STATUS}, 0, 3'd2, value, result);
            if (result == AHB_HUNG)
                fail("STATUS read hung");
        end
        ahb_loop_done = 1;
    endtask

    task automatic stop_background();
        ahb_loop_on = 0;
        while (!ahb_loop_done)
            @(posedge hclk);
    endtask

    task automatic quick_check(int shard);
        int h;
        int instr = instr_at(shard, urange(0, 63));
        wait_core_live();
        wait_settled(instr);
        h = place(instr, 0, 0, mid[instr] + 2);
        expect_final(h, RSP_ACCEPTED);
        send_update(make_tob(instr, 1, mid[instr], 1, mid[instr] + 3));
        wait_quiet();
        if (!released(h))
            fail($sformatf("after reset: trigger %0d did not fire", h));
    endtask

    // Attempts presented while rst_n is low, so that they meet the first cycle after it.
    task automatic core_reset_with_attempts(input int cycles, output int attempt, input bit bus_check);
        bit [31:0] value;
        int result;
        fork
            core_reset(cycles);
            begin
                wait_cycles(VALID_CLEAR + 1);
                attempt = place(instr_at(1, 1), 0, 0, 1005);
                push_md(make_tob(instr_at(2, 2), 1, 900, 1, 910));
            end
        join
        // first bus cycle after rst_n rose: the core is in its sweep
        if (bus_check) begin
            ahb_transfer(0, {24'd0, REG_SEQ_LO}, 0, 3'd2, value, result);
            if (result != AHB_ERROR)
                fail($sformatf("DR-07: core register access at the start of the sweep gave %0d, expected ERROR", result));
        end
        wait_core_live();

        // the core's ready status has crossed into hclk by now
        if (bus_check) begin
            repeat (STATUS_CROSSING) @(posedge hclk);
            ahb_transfer(0, {24'd0, REG_CTRL}, 0, 3'd2, value, result, 1);
            if (result != AHB_OKAY || value != 32'h1)
                fail($sformatf("core register read %0d hclk cycles after the readies rose gave %0d/0x%h",
                               STATUS_CROSSING, result, value));
        end
    endtask

    // Every group once: leg 0 fires in shards 1 to 3 and must release, leg 1
    // rests in shard 0 and must be cancelled, then the group is closed.
    task automatic use_every_group();
        for (int batch = 0; batch < 8; batch++) begin
            int winners[$], losers[$], closes[$], rows[$];
            for (int j = 0; j < 128; j++) begin
                int group = 128 * batch + j;
                int m = j / 3;
                int winner_instr = instr_at(1 + j % 3, 7 * batch + m / SLOTS);
                int loser_instr = instr_at(0, j % 64);
                if (m % SLOTS == 0)
                    rows.push_back(winner_instr);
                winners.push_back(place(winner_instr, 0, urange(0, 1), 1001 + m % SLOTS, 1, group, 0));
                losers.push_back(place(loser_instr, j / 64, 0, j < 64 ? 900000 : 10, 1, group, 1));
            end
            foreach (winners[k]) begin
                expect_final(winners[k], RSP_ACCEPTED);
                expect_final(losers[k], RSP_ACCEPTED);
            end
            foreach (rows[k])
                push_md(make_tob(rows[k], 1, 900, 1, 1100));
            wait_quiet();
            foreach (winners[k])
                if (!released(winners[k]) || released(losers[k]) || !suppressed(losers[k]))
                    fail($sformatf("group %0d: first fire did not release with one child order", 128 * batch + k));
            for (int j = 0; j < 128; j++) begin
                closes.push_back(next_handle + 1);
                close_group(128 * batch + j, instr_at(1 + j % 3, 7 * batch + (j / 3) / SLOTS), instr_at(0, j % 64));
            end
            foreach (closes[k])
                expect_final(closes[k], RSP_CLOSED);
            wait_quiet();
        end
    endtask

    // Shard 0 holds the losing legs of many groups, so that the link's
    // cancels and their answers are in flight when rst_n falls.
    task automatic reset_with_link_cancels();
        int rows[$];
        for (int j = 0; j < 96; j++) begin
            int winner_instr = instr_at(1 + j % 3, 40 + j / (3 * SLOTS));
            if (j % (3 * SLOTS) < 3)
                rows.push_back(winner_instr);
            void'(place(winner_instr, 0, 0, 1001 + (j / 3) % SLOTS, 1, 1023 - j, j % 2));
            void'(place(instr_at(0, j % 48), j / 48, 0, j < 48 ? 900000 : 10, 1, 1023 - j, 1 - j % 2));
        end
        wait_quiet();
        foreach (rows[k])
            push_md(make_tob(rows[k], 1, 900, 1, 1100));
        wait_cycles(urange(30, 60));
        core_reset();
        wait_core_live();
    endtask

    task automatic test_reset_core();
        int attempt, h;
        bit [31:0] value;
        int result;
        init_prices();
        reset_generators();

        // rst_n alone in mid-traffic, at its minimum length
        start_mix();
        ahb_loop_on = 1;
        fork
            ahb_background();
        join_none
        wait_cycles(urange(400, 1200));
        stop_mix();
        core_reset_with_attempts(RESET_CYCLES, attempt, 0);
        stop_background();
        expect_final(attempt, RSP_ACCEPTED);
        wait_quiet();
        quick_check(1);

        // an attempt on every port in the first cycle after rst_n rises
        core_reset_with_attempts(RESET_CYCLES, attempt, 1);
        expect_final(attempt, RSP_ACCEPTED);
        wait_quiet();

        // access to a core register while rst_n is low
        fork
            core_reset(40);
            begin
                bit [31:0] id_value;
                wait_cycles(6);
                reg_read(REG_SEQ_LO, value, result);
                if (result != AHB_ERROR)
                    fail($sformatf("DR-07: SEQ_LO read in core reset gave %0d, expected ERROR", result));
                reg_write(REG_CTRL, 32'h0, result);
                if (result != AHB_ERROR)
                    fail($sformatf("DR-07: CTRL write in core reset gave %0d, expected ERROR", result));
                reg_write(REG_SEQ_LO, 32'h0BAD_0001, result);
                if (result != AHB_ERROR)
                    fail($sformatf("DR-07: SEQ_LO write in core reset gave %0d, expected ERROR", result));
                reg_read(REG_ID, id_value, result);
                if (result != AHB_OKAY || id_value != ID_VALUE)
                    fail("DR-07: ID did not read in core reset");
            end
        join
        wait_core_live();
        expect_read(REG_CTRL, 32'h1, "CTRL after a write refused in reset");
        expect_read(REG_SEQ_LO, 32'h0, "SEQ_LO after a write refused in reset");
        quick_check(2);

        // random starts: random traffic, then reset at a random cycle
        for (int k = 0; k < 3; k++) begin
            reset_generators();
            start_mix();
            wait_cycles(urange(150, 1500));
            gen_md_on  = 0;
            gen_cmd_on = 0;
            core_reset(urange(RESET_CYCLES, 20));
            wait_core_live();
            wait_cycles(2);
            quick_check(k);
            wait_quiet();
        end

        // core reset with link cancels of shard 0 in flight, then every group once
        reset_with_link_cancels();
        use_every_group();

        test_bridge_sweep();
    endtask

    task automatic test_reset_both();
        bit [31:0] value;
        int result, attempt;
        init_prices();

        // both resets together, in mid-traffic, each at its minimum length
        reset_generators();
        start_mix();
        wait_cycles(urange(300, 800));
        stop_mix();
        fork
            core_reset(RESET_CYCLES);
            begin
                @(posedge hclk);
                #(hclk_half_ns * 2.0 / 3.0);
                hresetn = 0;
                ahb_idle();
                repeat (RESET_CYCLES) @(posedge hclk);
                #(hclk_half_ns * 2.0 / 3.0);
                hresetn = 1;
                first_bus_read("both resets");
            end
        join
        wait_core_live();
        wait_cycles(4);
        expect_read(REG_CTRL, 32'h1, "CTRL after both resets");
        expect_read(REG_SEQ_LO, 32'h0, "SEQ_LO after both resets");
        quick_check(3);

        // overlapping: hresetn first, rst_n falls inside it and outlasts it
        reset_generators();
        start_mix();
        wait_cycles(urange(300, 800));
        stop_mix();
        fork
            bus_reset(RESET_CYCLES);
            begin
                wait_cycles(4);
                core_reset_with_attempts(3 * RESET_CYCLES, attempt, 0);
            end
        join
        wait_core_live();
        expect_final(attempt, RSP_ACCEPTED);
        expect_read(REG_ID, ID_VALUE, "ID after overlapping resets");
        expect_read(REG_CTRL, 32'h1, "CTRL after overlapping resets");
        quick_check(0);
    endtask

    task automatic test_reset_bus();
        bit [31:0] value;
        int result;
        bit [31:0] old_value = 32'h1111_0000;
        bit [31:0] new_value = 32'h2222_4444;
        init_prices();
        reset_generators();

        // hresetn alone in mid-traffic: the core goes on untouched
        start_mix();
        ahb_loop_on = 1;
        fork
            ahb_background();
        join_none
        wait_cycles(urange(300, 900));
        ahb_loop_on = 0;
        bus_reset();
        first_bus_read("hresetn alone");
        stop_background();
        wait_cycles(urange(300, 900));
        stop_mix();
        wait_quiet();
        expect_read(REG_CTRL, 32'h1, "CTRL after hresetn");
        check_counters("after hresetn");

        // a write cut by hresetn at each bus cycle: all or nothing
        for (int offset = 0; offset < 15; offset++) begin
            bit [31:0] unused;
            load_sequence({6'd0, old_value});
            fork
                begin
                    ahb_transfer(1, {24'd0, REG_SEQ_LO}, new_value, 3'd2, unused, result);
                end
                begin
                    @(posedge hclk);
                    repeat (offset) @(posedge hclk);
                    #(hclk_half_ns * 2.0 / 3.0);
                    hresetn = 0;
                    ahb_idle();
                    repeat (RESET_CYCLES) @(posedge hclk);
                    #(hclk_half_ns * 2.0 / 3.0);
                    hresetn = 1;
                end
            join
            first_bus_read($sformatf("offset %0d", offset));
            ahb_transfer(1, {24'd0, REG_CTRL}, 32'h0, 3'd1, unused, result);
            if (result != AHB_ERROR)
                fail($sformatf("offset %0d: halfword CTRL write after a cut write gave %0d, expected ERROR",
                               offset, result));
            reg_read(REG_SEQ_LO, value, result);
            if (result != AHB_OKAY || (value != old_value && value != new_value))
                fail($sformatf("offset %0d: SEQ_LO after a cut write is %0d/0x%h, expected 0x%h or 0x%h",
                               offset, result, value, old_value, new_value));
            expect_read(REG_SEQ_HI, 32'h0, $sformatf("offset %0d: SEQ_HI after a cut write", offset));
            expect_read(REG_CTRL, 32'h1, $sformatf("offset %0d: CTRL after a cut write", offset));
            model.load_sequence({6'd0, value});
        end
        quick_check(0);

        // refused access after a cut write, clk slowed
        refused_after_cut_write();
    endtask

    // rst_n at every clk offset of one register access through the bridge (DR-07)
    task automatic test_bridge_sweep();
        bit [31:0] value, unused;
        int result;
        longint start, duration;
        bit [31:0] old_value = 32'h0BAD_F00D;
        init_prices();

        load_sequence({6'd0, old_value});
        @(posedge hclk);
        start = cycle;
        reg_read(REG_SEQ_LO, value, result);
        duration = cycle - start;
        $display("reset_core: a core register read takes %0d clk cycles", duration);

        for (int write = 0; write < 2; write++)
            for (int offset = -3; offset <= duration + 2; offset++) begin
                int attempt;
                load_sequence({6'd0, old_value});
                @(posedge hclk);
                fork
                    begin
                        if (offset < 0) begin
                            wait_cycles(VALID_CLEAR - offset);
                            @(posedge hclk);
                        end
                        ahb_transfer(write, {24'd0, REG_SEQ_LO}, 32'h1234_5678, 3'd2, value, result, 1);
                    end
                    begin
                        if (offset > 0)
                            wait_cycles(offset);
                        core_reset_with_attempts(RESET_CYCLES, attempt, 0);
                    end
                join
                if (result == AHB_HUNG)
                    fail($sformatf("offset %0d: access hung", offset));
                if (offset < 0 && result != AHB_ERROR)
                    fail($sformatf("DR-07: offset %0d: access started in core reset gave %0d, expected ERROR",
                                   offset, result));
                if (!write && result == AHB_OKAY && value != old_value)
                    fail($sformatf("DR-07: offset %0d: read cut by core reset gave OKAY with 0x%h, expected 0x%h",
                                   offset, value, old_value));
                wait_core_live();
                expect_final(attempt, RSP_ACCEPTED);
                wait_quiet();
                expect_read(REG_SEQ_HI, 32'h0, $sformatf("offset %0d: SEQ_HI after reset", offset));
                expect_read(REG_SEQ_LO, 32'h1, $sformatf("offset %0d: SEQ_LO after reset and one placement", offset));
                expect_read(REG_CTRL, 32'h1, $sformatf("offset %0d: CTRL after reset", offset));
            end
    endtask

    // ------------------------------------------------------------------------
    // Link response rate and refused accesses
    // ------------------------------------------------------------------------

    localparam int  LINK_RSP_BURST  = 64;
    localparam int  LINK_RSP_SPAN   = (LINK_RSP_BURST * 5 + 2) / 3;    // three responses in five cycles
    localparam real SLOW_CLK_NS     = 40.0;                             // longest clk period of the bridge rules

    // Own edge count, so that every cycle below comes from one block
    longint         link_edge = 0;
    longint         link_rsp_edge[int];         // GROUP_CLOSED, by handle

    always @(posedge clk) begin : link_monitor
        link_edge++;
        if (rsp_valid === 1'b1 && rsp_ready === 1'b1 && rsp_code(rsp_data) == RSP_CLOSED)
            link_rsp_edge[rsp_handle(rsp_data)] = link_edge;
    end

    // CLOSEs of free groups back to back, every response taken at once
    task automatic link_response_rate();
        int handles[$];
        longint first, last, span;
        wait_quiet();
        rsp_mode = 0;
        for (int k = 0; k < LINK_RSP_BURST; k++) begin
            handles.push_back(next_handle + 1);
            close_group(600 + k, instr_at(1, 63), instr_at(3, 63));
        end
        foreach (handles[k])
            expect_final(handles[k], RSP_CLOSED);
        first = 64'h7FFF_FFFF_FFFF_FFFF;
        last  = 0;
        foreach (handles[k]) begin
            if (link_rsp_edge[handles[k]] < first) first = link_rsp_edge[handles[k]];
            if (link_rsp_edge[handles[k]] > last)  last  = link_rsp_edge[handles[k]];
        end
        span = last - first + 1;
        $display("rate: %0d GROUP_CLOSED in %0d cycles", LINK_RSP_BURST, span);
        if (span > LINK_RSP_SPAN)
            fail($sformatf("rate: %0d GROUP_CLOSED took %0d cycles, over the bound of three link responses in five cycles (%0d)",
                           LINK_RSP_BURST, span, LINK_RSP_SPAN));
        wait_quiet();
    endtask

    // A refused write to CTRL right after hresetn cut a SEQ_LO write. clk is
    // slowed so that the cut write can still be on its way to the core.
    task automatic refused_after_cut_write();
        bit [31:0] value, unused;
        int result;
        int taken = 0;
        real saved_half = clk_half_ns;
        bit [31:0] old_value = 32'h3333_0001;
        bit [31:0] new_value = 32'h4444_8888;
        @(posedge clk);
        clk_half_ns = SLOW_CLK_NS / 2.0;
        for (int offset = 0; offset < 20; offset++) begin
            load_sequence({6'd0, old_value});
            wait_cycles(4);
            fork
                ahb_transfer(1, {24'd0, REG_SEQ_LO}, new_value, 3'd2, unused, result);
                begin
                    @(posedge hclk);
                    repeat (offset) @(posedge hclk);
                    #(hclk_half_ns * 2.0 / 3.0);
                    hresetn = 0;
                    ahb_idle();
                    repeat (RESET_CYCLES) @(posedge hclk);
                    #(hclk_half_ns * 2.0 / 3.0);
                    hresetn = 1;
                end
            join
            repeat (BUS_START_EDGES - 1) @(posedge hclk);
            ahb_transfer(1, {24'd0, REG_CTRL}, 32'h0, 3'd1, unused, result, 1);
            if (result != AHB_ERROR)
                fail($sformatf("refused: offset %0d: halfword CTRL write gave %0d, expected ERROR", offset, result));
            wait_cycles(4);
            reg_read(REG_CTRL, value, result);
            if (result != AHB_OKAY || value != 32'h1)
                fail($sformatf("refused: offset %0d: CTRL is %0d/0x%h, but an access refused with ERROR has no effect (clk at %0.0f ns)",
                               offset, result, value, SLOW_CLK_NS));
            reg_read(REG_SEQ_LO, value, result);
            if (result != AHB_OKAY || (value != old_value && value != new_value))
                fail($sformatf("refused: offset %0d: SEQ_LO is %0d/0x%h, expected the cut write all or nothing, 0x%h or 0x%h",
                               offset, result, value, new_value, old_value));
            if (value == new_value)
                taken++;
            model.load_sequence({6'd0, value});
        end
        $display("refused: %0d of 20 cut writes took effect, clk at %0.0f ns", taken, SLOW_CLK_NS);
        if (taken == 0)
            fail("testbench: refused: no cut write reached the core, so the refused writes were not tested");
        @(posedge clk);
        clk_half_ns = saved_half;
        wait_cycles(4);
    endtask

    // ------------------------------------------------------------------------
    // close: OCO lifecycle with a free client
    // ------------------------------------------------------------------------

    localparam int  CLOSE_WAIT      = 1500;
    localparam int  LEG_STOP        = 1005;

    bit             close_used[256];
    int             close_case = 0;

    // An instrument with empty rows that no earlier case of this run used
    function automatic int fresh_instr(int shard);
        for (int r = 0; r < 64; r++) begin
            int instr = instr_at(shard, r);
            if (!close_used[instr] && !reserved_instr[instr] && model.rows[instr][0].size() == 0 &&
                model.rows[instr][1].size() == 0 && md_pending[instr] == 0 && cmd_open[instr] == 0) begin
                close_used[instr] = 1;
                return instr;
            end
        end
        fail($sformatf("close: no free instrument left in shard %0d", shard));
        return instr_at(shard, 63);
    endfunction

    // Buy legs at LEG_STOP, crossed by an ask alone, so that no sell stop
    // left in the row by an earlier run fires with them.
    function automatic bit [127:0] crossing(int instr);
        return make_tob(instr, 0, 0, 1, LEG_STOP + 5);
    endfunction

    task automatic buy_leg(output int handle, input int instr, input int group, input int leg);
        leg_ok(handle, instr, 0, LEG_STOP, group, leg);
    endtask

    function automatic int send_close(int group);
        int handle = new_handle();
        push_cmd(make_close(group, handle));
        return handle;
    endfunction

    // The update leaves the driver queue, and its transfer has been seen.
    task automatic md_now(bit [127:0] data);
        int instr = data[7:0];
        push_md(data);
        while (md_pending[instr] != 0)
            @(posedge clk);
    endtask

    function automatic int outcomes(int handle);
        return released(handle) + suppressed(handle) +
               (final_rsp.exists(handle) && rsp_code(final_rsp[handle]) == RSP_CANCELLED);
    endfunction

    // Every leg ended exactly once, at most one child order, and the CLOSE answered
    function automatic void expect_lifetime(int legs[$], int close_handle, string what, int children_max = 1);
        int children = 0;
        foreach (legs[k]) begin
            children += released(legs[k]);
            if (outcomes(legs[k]) != 1)
                fail($sformatf("close: %s: leg %0d has %0d outcomes (child order %0d, OCO_CANCELLED %0d)",
                               what, legs[k], outcomes(legs[k]), released(legs[k]), suppressed(legs[k])));
        end
        if (children > children_max)
            fail($sformatf("close: %s: %0d child orders", what, children));
        if (close_handle >= 0 && (!final_rsp.exists(close_handle) || rsp_code(final_rsp[close_handle]) != RSP_CLOSED))
            fail($sformatf("close: %s: no GROUP_CLOSED", what));
    endfunction

    // A leg of a closed lifetime crossed again gives nothing.
    task automatic cross_after(int handle, int instr, string what);
        int seen = released(handle);
        send_update(crossing(instr));
        wait_quiet(CLOSE_WAIT);
        if (released(handle) != seen)
            fail($sformatf("close: %s: leg %0d fired after its lifetime's GROUP_CLOSED", what, handle));
    endtask

    function automatic bit case_on(int number);
        return close_case == 0 || close_case == number;
    endfunction

    // ------------------------------------------------------------------------

    task automatic close_both_rest();
        int a, b, h;
        int ia = fresh_instr(0);
        int ib = fresh_instr(1);
        buy_leg(a, ia, 700, 0);
        buy_leg(b, ib, 700, 1);
        h = send_close(700);
        expect_final(h, RSP_CLOSED);
        wait_quiet(CLOSE_WAIT);
        if (!suppressed(a) || !suppressed(b))
            fail("close: CLOSE with both legs resting: each leg must get OCO_CANCELLED");
        expect_lifetime('{a, b}, h, "CLOSE with both legs resting", 0);
        cross_after(a, ia, "CLOSE with both legs resting");
        cross_after(b, ib, "CLOSE with both legs resting");
    endtask

    // A crosses alone and the CLOSE reaches the link around its release,
    // while the cancel of B is still owed.
    task automatic close_after_release();
        int ia = fresh_instr(2);
        int ib = fresh_instr(3);
        int cancelled = 0;
        for (int delay = 4; delay <= 18; delay++) begin
            int a, b, h;
            string what = $sformatf("CLOSE %0d cycles after A crossed", delay);
            buy_leg(a, ia, 701, 0);
            buy_leg(b, ib, 701, 1);
            md_now(crossing(ia));
            wait_cycles(delay);
            h = send_close(701);
            expect_final(h, RSP_CLOSED);
            wait_quiet(CLOSE_WAIT);
            if (!suppressed(b) || released(b))
                fail($sformatf("close: %s: B must get OCO_CANCELLED", what));
            cancelled += suppressed(a);
            expect_lifetime('{a, b}, h, what);
            cross_after(b, ib, what);
        end
        $display("close: CLOSE after A crossed: A cancelled by the CLOSE in %0d of 15", cancelled);
    endtask

    // CLOSE right behind a placement that it must wait for
    task automatic close_after_place();
        int a, b, h, c, d;
        int ia = fresh_instr(0);
        int ib = fresh_instr(1);
        int ic = fresh_instr(0);
        buy_leg(a, ia, 702, 0);
        wait_settled(ib);
        b = place(ib, 0, 0, LEG_STOP, 1, 702, 1);
        h = send_close(702);
        expect_final(b, RSP_ACCEPTED);
        expect_final(h, RSP_CLOSED);
        wait_quiet(CLOSE_WAIT);
        if (!suppressed(a) || !suppressed(b))
            fail("close: CLOSE in the cycle after a PLACE of B: both legs must get OCO_CANCELLED");
        expect_lifetime('{a, b}, h, "CLOSE in the cycle after a PLACE", 0);
        cross_after(b, ib, "CLOSE in the cycle after a PLACE");

        // both placements and the CLOSE back to back, legs in one shard
        wait_settled(ia);
        wait_settled(ic);
        c = place(ia, 0, 0, LEG_STOP, 1, 702, 0);
        d = place(ic, 0, 0, LEG_STOP, 1, 702, 1);
        h = send_close(702);
        expect_final(h, RSP_CLOSED);
        wait_quiet(CLOSE_WAIT);
        if (!suppressed(c) || !suppressed(d))
            fail("close: CLOSE right behind two placements: both legs must get OCO_CANCELLED");
        expect_lifetime('{c, d}, h, "CLOSE right behind two placements", 0);
        cross_after(c, ia, "CLOSE right behind two placements");
    endtask

    // CLOSE swept over a window around the fire of one leg, for each leg
    task automatic close_racing_fire();
        int ia = fresh_instr(1);
        int ib = fresh_instr(2);
        for (int racer = 0; racer < 2; racer++) begin
            int fired = 0;
            int runs = 0;
            for (int offset = -6; offset <= 20; offset += 2) begin
                int a, b, h;
                int cross_instr, other, leg_handle;
                string what = $sformatf("CLOSE at %0d cycles from the crossing of leg %0d", offset, racer);
                buy_leg(a, ia, 703, 0);
                buy_leg(b, ib, 703, 1);
                cross_instr = racer == 0 ? ia : ib;
                leg_handle  = racer == 0 ? a : b;
                other       = racer == 0 ? b : a;
                if (offset < 0) begin
                    h = send_close(703);
                    wait_cycles(-offset);
                    push_md(crossing(cross_instr));
                end else begin
                    md_now(crossing(cross_instr));
                    wait_cycles(offset);
                    h = send_close(703);
                end
                expect_final(h, RSP_CLOSED);
                wait_quiet(CLOSE_WAIT);
                if (released(other) || !suppressed(other))
                    fail($sformatf("close: %s: the other leg must get OCO_CANCELLED", what));
                fired += released(leg_handle);
                runs++;
                expect_lifetime('{a, b}, h, what);
                cross_after(other, racer == 0 ? ib : ia, what);
            end
            $display("close: race with leg %0d: child order in %0d of %0d, cancelled by the CLOSE in the rest",
                     racer, fired, runs);
        end
    endtask

    // New lifetime placed in the cycle after GROUP_CLOSED is seen
    task automatic place_after_closed();
        int a, b, c, d, h;
        int ia = fresh_instr(3);
        int ib = fresh_instr(0);
        int ic = fresh_instr(1);
        int id = fresh_instr(2);
        buy_leg(a, ia, 704, 0);
        buy_leg(b, ib, 704, 1);
        wait_settled(ic);
        wait_settled(id);
        h = send_close(704);
        while (!final_rsp.exists(h) && core_state == CORE_LIVE && cycle < max_cycles)
            @(posedge clk);
        c = place(ic, 0, 0, LEG_STOP, 1, 704, 0);
        d = place(id, 0, 0, LEG_STOP, 1, 704, 1);
        expect_final(c, RSP_ACCEPTED);
        expect_final(d, RSP_ACCEPTED);
        wait_quiet(CLOSE_WAIT);
        expect_lifetime('{a, b}, h, "lifetime before GROUP_CLOSED", 0);
        if (suppressed(c) || suppressed(d))
            fail("close: legs placed right after GROUP_CLOSED were cancelled");
        send_update(crossing(ic));
        wait_quiet(CLOSE_WAIT);
        if (!released(c) || !suppressed(d))
            fail("close: lifetime placed right after GROUP_CLOSED: expected C to release and D to be cancelled");
        close_expect(704, ic, id);
    endtask

    // PLACE of a leg between CLOSE and GROUP_CLOSED joins the next lifetime.
    task automatic place_while_closing();
        int a, b, c, d, h;
        longint closed_at, accepted_at;
        int ia = fresh_instr(0);
        int ib = fresh_instr(2);
        int ic = fresh_instr(3);
        int id = fresh_instr(1);
        for (int same = 0; same < 2; same++) begin
            string what = same ? "PLACE on the closing leg's instrument" : "PLACE between CLOSE and GROUP_CLOSED";
            int instr_c = same ? ia : ic;
            buy_leg(a, ia, 705, 0);
            buy_leg(b, ib, 705, 1);
            wait_settled(instr_c);
            h = send_close(705);
            c = place(instr_c, 0, 0, LEG_STOP, 1, 705, 0);
            closed_at = -1;
            accepted_at = -1;
            while (!(final_rsp.exists(h) && final_rsp.exists(c)) && core_state == CORE_LIVE && cycle < max_cycles) begin
                @(posedge clk);
                if (closed_at < 0 && final_rsp.exists(h))
                    closed_at = cycle;
                if (accepted_at < 0 && final_rsp.exists(c))
                    accepted_at = cycle;
            end
            $display("close: %s: GROUP_CLOSED at cycle %0d, ACCEPTED of the new leg at %0d",
                     what, closed_at, accepted_at);
            if (rsp_code(final_rsp[c]) != RSP_ACCEPTED)
                fail($sformatf("close: %s: new leg answered %s", what, rsp_text(final_rsp[c])));
            wait_quiet(CLOSE_WAIT);
            expect_lifetime('{a, b}, h, what, 0);
            if (suppressed(c))
                fail($sformatf("close: %s: the new leg was cancelled with the closing lifetime", what));
            buy_leg(d, id, 705, 1);
            send_update(crossing(id));
            wait_quiet(CLOSE_WAIT);
            if (!released(d) || !suppressed(c))
                fail($sformatf("close: %s: the next lifetime must release D and cancel C", what));
            close_expect(705, instr_c, id);
        end
    endtask

    // A second live leg of one number is cancelled, the first keeps resting.
    task automatic leg_twice();
        int a, b, a2, a3, h;
        int ia = fresh_instr(0);
        int ib = fresh_instr(1);
        int ic = fresh_instr(2);
        buy_leg(a, ia, 706, 0);
        buy_leg(b, ib, 706, 1);
        buy_leg(a2, ic, 706, 0);
        buy_leg(a3, ia, 706, 0);
        wait_quiet(CLOSE_WAIT);

        // The model owes nothing for a second live leg, since either leg may
        // be the one cancelled, so the cancels are awaited here.
        for (int waited = 0; waited < CLOSE_WAIT && !(suppressed(a2) && suppressed(a3)); waited++)
            @(posedge clk);
        if (!suppressed(a2) || !suppressed(a3))
            fail("close: a leg placed twice: each second leg 0 must get OCO_CANCELLED");
        if (suppressed(a) || suppressed(b))
            fail("close: a leg placed twice: the first legs must keep resting");
        send_update(crossing(ia));
        wait_quiet(CLOSE_WAIT);
        if (!released(a) || !suppressed(b))
            fail("close: a leg placed twice: expected A to release and B to be cancelled");
        h = send_close(706);
        expect_final(h, RSP_CLOSED);
        wait_quiet(CLOSE_WAIT);
        expect_lifetime('{a, b, a2, a3}, h, "a leg placed twice");
    endtask

    // A leg cancelled and replaced on an instrument of another shard. The
    // DISARM and the new ARM take different lanes, so the new leg may rest
    // or be cancelled as a second live leg.
    task automatic leg_replaced_elsewhere();
        int a, b, c, h;
        int ia = fresh_instr(0);
        int ib = fresh_instr(1);
        int ic = fresh_instr(2);
        for (int back_to_back = 0; back_to_back < 2; back_to_back++) begin
            string what = back_to_back ? "leg replaced elsewhere, PLACE behind the CANCEL" :
                                         "leg replaced elsewhere after CANCELLED";
            buy_leg(a, ia, 707, 0);
            buy_leg(b, ib, 707, 1);
            wait_settled(ic);
            void'(cancel(a, ia, 0));
            if (!back_to_back)
                expect_final(a, RSP_CANCELLED);
            c = place(ic, 0, 0, LEG_STOP, 1, 707, 0);
            expect_final(a, RSP_CANCELLED);
            expect_final(c, RSP_ACCEPTED);
            wait_quiet(CLOSE_WAIT);
            $display("close: %s: the new leg %s", what, suppressed(c) ? "was cancelled" : "rests");
            send_update(crossing(ib));
            wait_quiet(CLOSE_WAIT);
            if (!released(b) || !suppressed(c))
                fail($sformatf("close: %s: expected B to release and the new leg to end with OCO_CANCELLED", what));
            h = send_close(707);
            expect_final(h, RSP_CLOSED);
            wait_quiet(CLOSE_WAIT);
            expect_lifetime('{a, b, c}, h, what);
        end
    endtask

    // CLOSE while a decided or waiting fire is held by ord_ready at 0
    task automatic close_ord_held();
        int ia = fresh_instr(3);
        int ib = fresh_instr(2);
        for (int both = 0; both < 2; both++) begin
            int a, b, h;
            bit closed_held;
            string what = both ? "CLOSE with ord_ready at 0, both legs fired" :
                                 "CLOSE with ord_ready at 0, A fired";
            buy_leg(a, ia, 708, 0);
            buy_leg(b, ib, 708, 1);
            ord_mode = 1;
            push_md(crossing(ia));
            if (both)
                push_md(crossing(ib));
            wait_cycles(40);
            h = send_close(708);
            wait_cycles(200);
            closed_held = final_rsp.exists(h);
            $display("close: %s: GROUP_CLOSED %s while ord_ready was 0", what, closed_held ? "came" : "waited");
            ord_mode = 0;
            expect_final(h, RSP_CLOSED);
            wait_quiet(CLOSE_WAIT);
            if (released(a) + released(b) != 1)
                fail($sformatf("close: %s: expected exactly one child order, seen %0d",
                               what, released(a) + released(b)));
            if (!both && !released(a))
                fail($sformatf("close: %s: the fire of A must give its child order", what));
            expect_lifetime('{a, b}, h, what);
        end
    endtask

    // Three fillers and then a leg fire on one crossing while ord_ready is 0,
    // and the leg's group is closed while the four child orders wait in the
    // link. GROUP_CLOSED leaves first, and the leg's child order is the
    // fourth after it, which is the bound of the reference model.
    task automatic close_order_bound();
        int ia = fresh_instr(1);
        int ib = fresh_instr(2);
        int a, b, h;
        bit closed_held;
        string what = "CLOSE with four decided child orders held";
        model.close_order_most = 0;
        place_fillers(ia, 3);
        buy_leg(a, ia, 709, 0);
        buy_leg(b, ib, 709, 1);
        ord_mode = 1;
        md_now(crossing(ia));
        wait_cycles(40);
        h = send_close(709);
        wait_cycles(200);
        closed_held = final_rsp.exists(h);
        ord_mode = 0;
        expect_final(h, RSP_CLOSED);
        wait_quiet(CLOSE_WAIT);
        if (!closed_held)
            fail($sformatf("close: %s: GROUP_CLOSED waited for ord_ready", what));
        if (!released(a) || !suppressed(b))
            fail($sformatf("close: %s: expected a child order from A and OCO_CANCELLED for B", what));
        expect_lifetime('{a, b}, h, what);
        $display("close: %s: most child orders from a GROUP_CLOSED to its lifetime's own, %0d of %0d",
                 what, model.close_order_most, CLOSE_ORDER_WINDOW);
        if (model.close_order_most != CLOSE_ORDER_WINDOW)
            fail($sformatf("close: %s: the leg's child order came %0d child orders after GROUP_CLOSED, expected %0d",
                           what, model.close_order_most, CLOSE_ORDER_WINDOW));
    endtask

    // ------------------------------------------------------------------------
    // Closing groups held back
    // ------------------------------------------------------------------------

    localparam int  HELD_GROUP_FIRST    = 720;
    localparam int  HELD_GROUPS         = 18;       // more than the top's sixteen closing groups
    localparam int  HELD_WINDOW         = 300;
    localparam int  DONE_GROUP_FIRST    = 750;
    localparam int  DONE_ROUNDS         = 5;
    localparam int  BACKED_GROUP_FIRST  = 860;
    localparam int  BACKED_GROUPS       = 16;

    longint         final_edge[int];

    always @(posedge clk) begin : final_monitor
        if (rsp_valid === 1'b1 && rsp_ready === 1'b1 && core_state == CORE_LIVE &&
            rsp_code(rsp_data) != RSP_OCO && !final_edge.exists(rsp_handle(rsp_data)))
            final_edge[rsp_handle(rsp_data)] = cycle;
    end

    // Buy stops under LEG_STOP, placed ahead of a leg on the same instrument,
    // so that one crossing fires them before the leg.
    task automatic place_fillers(int instr, int count);
        int handles[$];
        wait_settled(instr);
        for (int k = 0; k < count; k++)
            handles.push_back(place(instr, 0, 0, LEG_STOP - 1 - k));
        foreach (handles[k])
            expect_final(handles[k], RSP_ACCEPTED);
    endtask

    function automatic void expect_after(int handle, int close_handle, string what);
        if (!final_edge.exists(handle) || !final_edge.exists(close_handle))
            fail($sformatf("close: %s: no answer to handle %0d or CLOSE %0d", what, handle, close_handle));
        else if (final_edge[handle] <= final_edge[close_handle])
            fail($sformatf("close: %s: handle %0d answered at cycle %0d, before GROUP_CLOSED at %0d",
                           what, handle, final_edge[handle], final_edge[close_handle]));
    endfunction

    // CLOSEs of groups whose legs rest in shard 0 while ord_ready holds the
    // fires of that shard, so that none of them can finish for a while.
    // An OCO placement to each group, last group first, waits for the
    // group's GROUP_CLOSED, and so does the placement behind the first.
    task automatic close_many_held();
        int legs[HELD_GROUPS], closes[HELD_GROUPS], next_legs[HELD_GROUPS];
        int rows[3], next_rows[3];
        int plain;
        int fill_instr = fresh_instr(0);
        int plain_instr = fresh_instr(2);
        for (int k = 0; k < 3; k++) begin
            rows[k]      = fresh_instr(0);
            next_rows[k] = fresh_instr(k + 1);
        end

        place_fillers(fill_instr, SLOTS);
        for (int k = 0; k < HELD_GROUPS; k++)
            legs[k] = place(rows[k % 3], 0, urange(0, 1), LEG_STOP, 1, HELD_GROUP_FIRST + k, 0);
        foreach (legs[k])
            expect_final(legs[k], RSP_ACCEPTED);

        ord_mode = 1;
        md_now(crossing(fill_instr));
        wait_cycles(30);
        foreach (closes[k])
            closes[k] = send_close(HELD_GROUP_FIRST + k);
        for (int k = HELD_GROUPS - 1; k >= 0; k--) begin
            next_legs[k] = place(next_rows[k % 3], 0, urange(0, 1), LEG_STOP, 1, HELD_GROUP_FIRST + k, 1);
            if (k == HELD_GROUPS - 1)
                plain = place(plain_instr, 0, 0, 900000);
        end
        wait_cycles(HELD_WINDOW);
        ord_mode    = 2;
        ord_percent = 50;
        foreach (closes[k])
            expect_final(closes[k], RSP_CLOSED);
        ord_mode = 0;
        wait_quiet(CLOSE_WAIT);

        // held placements answered after their GROUP_CLOSED, into the next lifetime
        expect_after(plain, closes[HELD_GROUPS - 1], "placement behind a held OCO placement");
        foreach (closes[k]) begin
            string what = $sformatf("OCO placement to closing group %0d", HELD_GROUP_FIRST + k);
            expect_lifetime('{legs[k]}, closes[k], what, 0);
            expect_after(next_legs[k], closes[k], what);
            if (suppressed(next_legs[k]) || released(next_legs[k]))
                fail($sformatf("close: %s: the new leg must rest in the next lifetime", what));
        end

        // the next lifetimes closed with their legs resting, rsp_ready at random
        rsp_mode    = 2;
        rsp_percent = 30;
        foreach (closes[k])
            closes[k] = send_close(HELD_GROUP_FIRST + k);
        foreach (closes[k])
            expect_final(closes[k], RSP_CLOSED);
        rsp_mode = 0;
        wait_quiet(CLOSE_WAIT);
        foreach (closes[k])
            expect_lifetime('{next_legs[k]}, closes[k], $sformatf("second CLOSE of group %0d", HELD_GROUP_FIRST + k), 0);
        cancel_expect(plain, plain_instr, 0, RSP_CANCELLED);
    endtask

    // In every shard a leg fires behind four fillers while ord_ready is 0,
    // and its group is closed while the fires wait. The cancel of the fired
    // leg finds nothing, and its answer must wait for the leg's fire, which
    // releases the closing lifetime. The next lifetime starts clean. A
    // round without the next lifetime shifts the answers of the following
    // rounds by one place in the link's queues.
    //
    // Four fillers keep every leg out of the child orders that the link can
    // decide while ord_ready is 0.
    task automatic close_done_held();
        int fill_instr[4], next_instr[4];
        for (int s = 0; s < 4; s++) begin
            fill_instr[s] = fresh_instr(s);
            next_instr[s] = fresh_instr((s + 1) % 4);
        end
        for (int round = 0; round < DONE_ROUNDS; round++) begin
            int a[4], c[4], h[4];
            for (int s = 0; s < 4; s++) begin
                place_fillers(fill_instr[s], 4);
                buy_leg(a[s], fill_instr[s], DONE_GROUP_FIRST + s, 0);
            end
            ord_mode = 1;
            for (int s = 0; s < 4; s++)
                push_md(crossing(fill_instr[s]));
            wait_cycles(40);
            for (int s = 0; s < 4; s++)
                h[s] = send_close(DONE_GROUP_FIRST + s);
            wait_cycles(120);
            ord_mode = 0;
            for (int s = 0; s < 4; s++)
                expect_final(h[s], RSP_CLOSED);
            wait_quiet(CLOSE_WAIT);
            for (int s = 0; s < 4; s++) begin
                string what = $sformatf("round %0d, leg fired in shard %0d before the CLOSE", round, s);
                if (!released(a[s]))
                    fail($sformatf("close: %s: the fire must give its child order", what));
                expect_lifetime('{a[s]}, h[s], what);
            end
            if (round % 2 == 1)
                continue;

            for (int s = 0; s < 4; s++)
                buy_leg(c[s], next_instr[s], DONE_GROUP_FIRST + s, 1);
            wait_quiet(CLOSE_WAIT);
            for (int s = 0; s < 4; s++)
                send_update(crossing(next_instr[s]));
            wait_quiet(CLOSE_WAIT);
            for (int s = 0; s < 4; s++) begin
                if (!released(c[s]) || suppressed(c[s]))
                    fail($sformatf("close: round %0d: the next lifetime of group %0d must release its leg",
                                   round, DONE_GROUP_FIRST + s));
                close_expect(DONE_GROUP_FIRST + s, next_instr[s], next_instr[s]);
            end
        end
    endtask

    // CLOSEs of groups whose legs rest in shards 1 and 3, between CLOSEs of
    // free groups, all sent with rsp_ready at 0. The legs' OCO_CANCELLED
    // responses take the room of the east merge, so that the link's
    // GROUP_CLOSED responses back up while CLOSEs keep arriving. rsp_ready
    // then returns a few cycles at a time.
    task automatic close_rsp_held();
        int legs[$], closes[$], rows[6];
        for (int k = 0; k < 6; k++)
            rows[k] = fresh_instr(k % 2 == 0 ? 1 : 3);
        for (int k = 0; k < BACKED_GROUPS; k++) begin
            legs.push_back(place(rows[(k % 3) * 2], 0, urange(0, 1), LEG_STOP, 1, BACKED_GROUP_FIRST + k, 0));
            legs.push_back(place(rows[(k % 3) * 2 + 1], 0, urange(0, 1), LEG_STOP, 1, BACKED_GROUP_FIRST + k, 1));
        end
        foreach (legs[k])
            expect_final(legs[k], RSP_ACCEPTED);

        rsp_mode = 1;
        for (int k = 0; k < BACKED_GROUPS; k++) begin
            closes.push_back(send_close(BACKED_GROUP_FIRST + k));
            closes.push_back(send_close(BACKED_GROUP_FIRST + BACKED_GROUPS + 2 * k));
            closes.push_back(send_close(BACKED_GROUP_FIRST + BACKED_GROUPS + 2 * k + 1));
        end
        wait_cycles(300);
        rsp_mode    = 2;
        rsp_percent = 10;
        wait_cycles(600);
        rsp_mode = 0;
        foreach (closes[k])
            expect_final(closes[k], RSP_CLOSED);
        wait_quiet(CLOSE_WAIT);
        for (int k = 0; k < BACKED_GROUPS; k++)
            expect_lifetime('{legs[2 * k], legs[2 * k + 1]}, closes[3 * k],
                            $sformatf("CLOSE of group %0d with rsp_ready held", BACKED_GROUP_FIRST + k), 0);
    endtask

    // ------------------------------------------------------------------------
    // Free client: OCO placements, cancels and CLOSEs at any time
    // ------------------------------------------------------------------------

    localparam int  FREE_GROUP_FIRST = 800;
    localparam int  FREE_GROUPS      = 12;

    task automatic close_free_client(int cycles);
        int         pool[$];
        int         legs[$];
        int         leg_instr[$];
        int         leg_side[$];
        int         closes[$];
        int         open_closes;

        for (int s = 0; s < 4; s++)
            for (int k = 0; k < 8; k++)
                pool.push_back(fresh_instr(s));
        foreach (pool[k])
            mid[pool[k]] = urange(3000, 5000);

        ord_mode    = 2;
        ord_percent = 70;
        rsp_mode    = 2;
        rsp_percent = 80;
        for (int t = 0; t < cycles; t++) begin
            int action;
            int phase = int'(cycle / 200) % 2;
            @(posedge clk);
            if (core_state != CORE_LIVE)
                continue;

            // updates on one half of the pool, commands on the other
            if (md_queue.size() < 2 && chance(35)) begin
                int instr = pool[2 * urange(0, pool.size() / 2 - 1) + phase];
                if (may_update(instr))
                    push_md(market_update(instr));
            end
            if (cmd_queue.size() >= 2 || !chance(30))
                continue;
            action = urange(0, 99);
            if (action < 50) begin
                int instr = pool[2 * urange(0, pool.size() / 2 - 1) + 1 - phase];
                int side  = urange(0, 1);
                if (settled(instr) && room(instr, side)) begin
                    legs.push_back(place(instr, side, urange(0, 1),
                                         side == 0 ? mid[instr] + urange(1, 8) : mid[instr] - urange(1, 8),
                                         1, FREE_GROUP_FIRST + urange(0, FREE_GROUPS - 1), urange(0, 1)));
                    leg_instr.push_back(instr);
                    leg_side.push_back(side);
                end
            end else if (action < 75) begin
                if (legs.size() != 0) begin
                    int at = urange(0, legs.size() - 1);
                    if (settled(leg_instr[at]) && final_rsp.exists(legs[at]))
                        if (rsp_code(final_rsp[legs[at]]) == RSP_ACCEPTED)
                            void'(cancel(legs[at], leg_instr[at], leg_side[at]));
                end
            end else begin
                open_closes = 0;
                foreach (closes[k])
                    if (!final_rsp.exists(closes[k]))
                        open_closes++;
                if (open_closes < 3)
                    closes.push_back(send_close(FREE_GROUP_FIRST + urange(0, FREE_GROUPS - 1)));
            end
        end

        // every group closed once more, and everything answered
        for (int g = 0; g < FREE_GROUPS; g++)
            closes.push_back(send_close(FREE_GROUP_FIRST + g));
        ord_mode = 0;
        rsp_mode = 0;
        wait_quiet(6000);
        foreach (closes[k])
            if (!final_rsp.exists(closes[k]) || rsp_code(final_rsp[closes[k]]) != RSP_CLOSED)
                fail($sformatf("close: free client: CLOSE %0d got no GROUP_CLOSED (P3)", closes[k]));
        begin
            int children = 0, cancelled = 0;
            foreach (legs[k]) begin
                children  += released(legs[k]);
                cancelled += suppressed(legs[k]);
            end
            $display("close: free client: %0d legs, %0d child orders, %0d OCO_CANCELLED, %0d CLOSEs",
                     legs.size(), children, cancelled, closes.size());
        end
    endtask

    task automatic test_close();
        void'($value$plusargs("close_case=%d", close_case));
        init_prices();
        ord_mode = 0;
        rsp_mode = 0;
        if (case_on(1)) close_both_rest();
        if (case_on(2)) close_after_release();
        if (case_on(3)) close_after_place();
        if (case_on(4)) close_racing_fire();
        if (case_on(5)) place_after_closed();
        if (case_on(6)) place_while_closing();
        if (case_on(7)) leg_twice();
        if (case_on(8)) leg_replaced_elsewhere();
        if (case_on(9)) close_ord_held();
        if (case_on(10)) close_free_client(6000);
        if (case_on(11)) close_many_held();
        if (case_on(12)) close_done_held();
        if (case_on(13)) close_rsp_held();
        if (case_on(14)) close_order_bound();
    endtask

    // ------------------------------------------------------------------------
    // Link hazards at release, cancel-done and GROUP_CLOSED
    // ------------------------------------------------------------------------

    localparam int  HAZARD_GROUP_FIRST  = 448;      // bit 6 set in every group used
    localparam int  HAZARD_OFFSET_FIRST = -8;
    localparam int  HAZARD_OFFSET_LAST  = 16;
    localparam int  SLOT_GROUP_FIRST    = 416;
    localparam int  SLOT_ROUNDS         = 4;        // one answer a round walks every slot
    localparam int  SLOT_HOLD           = 120;
    localparam int  ROOM_GROUP_FIRST    = 384;
    localparam int  ROOM_GROUPS         = 8;
    localparam int  ROOM_FREE_FIRST     = 400;

    // The other leg's PLACE and the winner's crossing are swept against each
    // other, so that the ARM passes the group pipeline in the cycle of the
    // release. Every group number has bit 6 set.
    task automatic release_meets_arm();
        int ia = fresh_instr(1);
        int ib = fresh_instr(3);
        for (int offset = HAZARD_OFFSET_FIRST; offset <= HAZARD_OFFSET_LAST; offset++) begin
            int a, b, h;
            int group = HAZARD_GROUP_FIRST + offset - HAZARD_OFFSET_FIRST;
            string what = $sformatf("PLACE of leg 1 at %0d cycles from the crossing of leg 0", offset);
            buy_leg(a, ia, group, 0);
            wait_settled(ib);
            if (offset < 0) begin
                b = place(ib, 0, 0, LEG_STOP, 1, group, 1);
                wait_cycles(-offset);
                push_md(crossing(ia));
            end else begin
                push_md(crossing(ia));
                wait_cycles(offset);
                b = place(ib, 0, 0, LEG_STOP, 1, group, 1);
            end
            expect_final(b, RSP_ACCEPTED);
            wait_quiet(CLOSE_WAIT);
            if (!released(a) || released(b) || !suppressed(b))
                fail($sformatf("link hazard: %s: expected a child order from leg 0 and OCO_CANCELLED for leg 1", what));
            h = send_close(group);
            expect_final(h, RSP_CLOSED);
            wait_quiet(CLOSE_WAIT);
            expect_lifetime('{a, b}, h, what);
        end
    endtask

    // A leg in shard 2 fires behind four fillers while ord_ready is 0, and
    // its group is closed. The leg's cancel finds nothing, and the answer
    // must wait in the link until the leg's fire is decided. Each round sends
    // shard 2 exactly one cancel, so four rounds place the answer in every
    // slot of that shard's cancel-done queue. The next lifetime, placed in
    // shard 0, must start clean.
    task automatic answers_in_every_slot();
        int ia = fresh_instr(2);
        int ic = fresh_instr(0);
        for (int round = 0; round < SLOT_ROUNDS; round++) begin
            int a, c, h;
            int group = SLOT_GROUP_FIRST + round;
            string what = $sformatf("round %0d, leg fired in shard 2 before the CLOSE", round);
            place_fillers(ia, 4);
            buy_leg(a, ia, group, 0);
            ord_mode = 1;
            md_now(crossing(ia));
            wait_cycles(40);
            h = send_close(group);
            wait_cycles(SLOT_HOLD);
            ord_mode = 0;
            expect_final(h, RSP_CLOSED);
            wait_quiet(CLOSE_WAIT);
            if (!released(a))
                fail($sformatf("link hazard: %s: the fire must give its child order", what));
            expect_lifetime('{a}, h, what);

            buy_leg(c, ic, group, 1);
            send_update(crossing(ic));
            wait_quiet(CLOSE_WAIT);
            if (!released(c) || suppressed(c))
                fail($sformatf("link hazard: %s: the next lifetime of group %0d must release its leg", what, group));
            close_expect(group, ic, ic);
        end
    endtask

    // Groups with a leg resting in shard 1 or 3 are closed with rsp_ready at
    // 0, each CLOSE followed by the CLOSEs of two free groups. The legs'
    // OCO_CANCELLED responses take the room of the east merge, so that
    // GROUP_CLOSED responses back up in the link while cancel-done answers
    // finish the closing groups. rsp_ready then returns a few cycles at a
    // time.
    task automatic close_while_finishing();
        int legs[$], closes[$], rows[4];
        for (int k = 0; k < 4; k++)
            rows[k] = fresh_instr(k % 2 == 0 ? 1 : 3);
        for (int k = 0; k < ROOM_GROUPS; k++)
            legs.push_back(place(rows[k % 4], 0, urange(0, 1), LEG_STOP, 1, ROOM_GROUP_FIRST + k, k % 2));
        foreach (legs[k])
            expect_final(legs[k], RSP_ACCEPTED);

        rsp_mode = 1;
        for (int k = 0; k < ROOM_GROUPS; k++) begin
            closes.push_back(send_close(ROOM_GROUP_FIRST + k));
            closes.push_back(send_close(ROOM_FREE_FIRST + 2 * k));
            closes.push_back(send_close(ROOM_FREE_FIRST + 2 * k + 1));
        end
        wait_cycles(300);
        rsp_mode    = 2;
        rsp_percent = 10;
        wait_cycles(400);
        rsp_mode = 0;
        foreach (closes[k])
            expect_final(closes[k], RSP_CLOSED);
        wait_quiet(CLOSE_WAIT);
        for (int k = 0; k < ROOM_GROUPS; k++)
            expect_lifetime('{legs[k]}, closes[3 * k],
                            $sformatf("CLOSE of group %0d with GROUP_CLOSED backed up", ROOM_GROUP_FIRST + k), 0);
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin
        int double_trigger = 0;
        model = new(SLOTS);
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("double_trigger=%d", double_trigger));
        void'($value$plusargs("max_cycles=%d", max_cycles));
        trace = $test$plusargs("trace");
        model.double_trigger = double_trigger != 0;
        rng_state = rng_state ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
        void'(rand32());
        for (int i = 0; i < 256; i++)
            reserved_instr[i] = 0;
        clear_bookkeeping();
        reset_generators();
        init_prices();

        // both resets from time 0
        rst_n   = 0;
        hresetn = 0;
        repeat (2 * RESET_CYCLES) @(posedge hclk);
        hresetn = 1;
        @(posedge clk);
        #(clk_half_ns / 2.0);
        rst_n = 1;
        wait_core_live();

        case (test_name)
            "workload":     test_workload();
            "oco":          test_oco();
            "full":         test_full();
            "cancel":       test_cancel();
            "sides":        test_sides();
            "seq":          test_sequence();
            "rate":         test_throughput();
            "reset_core":   test_reset_core();
            "reset_bus":    test_reset_bus();
            "reset_both":   test_reset_both();
            "regs":         test_registers();
            "latency":      test_latency();
            "close":        test_close();
            "oco+close":    begin
                                test_oco();
                                wait_quiet();
                                test_close();
                            end
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        wait_quiet();
        finish_run();
    end

endmodule
