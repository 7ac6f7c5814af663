// ============================================================================
// stb_scan_tb.sv    Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ps/1ps

`ifndef SCAN_LEVEL
`define SCAN_LEVEL stb_shard
`endif
`ifndef SCAN_CHAINS
`define SCAN_CHAINS 12
`endif
`ifndef SCAN_PERIOD
`define SCAN_PERIOD 10000
`endif

module stb_scan_tb;

    localparam int CHAINS     = `SCAN_CHAINS;
    localparam int PERIOD     = `SCAN_PERIOD;
    localparam int MAX_LENGTH = 2000;
    localparam int MAX_CYCLES = 2 * MAX_LENGTH + 32;

    // ------------------------------------------------------------------------
    // Clocks, mode and chains
    // ------------------------------------------------------------------------

    logic              clk = 1'b0;
    logic              rst_n = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #(PERIOD / 2) clk = ~clk;

`ifdef SCAN_HCLK
    // Both shift clocks run in phase, since no chain crosses between them
    logic hclk = 1'b0;
    logic hresetn = 1'b0;

    always #(PERIOD / 2) hclk = ~hclk;
`endif

    // Functional inputs stay open, so a shift path that depends on one shows
    // up as an x at scan_out.
    `SCAN_LEVEL dut (
        .clk       (clk),
        .rst_n     (rst_n),
`ifdef SCAN_HCLK
        .hclk      (hclk),
        .hresetn   (hresetn),
`endif
`ifdef SCAN_TEST_MODE
        .test_mode (`SCAN_TEST_MODE),
`endif
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------------
    // Expected chains
    // ------------------------------------------------------------------------

    logic [31:0] chain_table [CHAINS];
    int          source   [CHAINS];
    int          length   [CHAINS];
    logic        polarity [CHAINS];
    int          longest;
    int          cycles;
    string       table_file;

    initial begin
        if (!$value$plusargs("chains=%s", table_file)) begin
            $fatal(1, "no +chains=FILE");
        end
        $readmemh(table_file, chain_table);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            source[chain]   = int'(chain_table[chain][31:16]);
            polarity[chain] = chain_table[chain][15];
            length[chain]   = int'(chain_table[chain][14:0]);
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // xorshift64, so every simulator draws the same bits
    logic [63:0]       state = 64'h9e37_79b9_7f4a_7c15;
    logic [CHAINS-1:0] shifted_in  [MAX_CYCLES];
    logic [CHAINS-1:0] shifted_out [MAX_CYCLES];

    function automatic logic [63:0] next_state(logic [63:0] value);
        value = value ^ (value << 13);
        value = value ^ (value >> 7);
        value = value ^ (value << 17);
        return value;
    endfunction

    initial begin
        #1;
        if (longest == 0 || longest > MAX_LENGTH) begin
            $fatal(1, "longest traced chain %0d is outside 1 to %0d", longest, MAX_LENGTH);
        end

        // Two flushes of the longest chain, and a margin
        cycles = 2 * longest + 32;

        // Inputs change a quarter period after the rising edge, and outputs
        // are read a quarter period before the next one.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk);
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                state = next_state(state);
                scan_in[chain] = state[63];
            end
            state = next_state(state);
            rst_n = state[0];
`ifdef SCAN_HCLK
            hresetn = state[1];
`endif
            shifted_in[cycle] = scan_in;
            #(PERIOD / 2);
            shifted_out[cycle] = scan_out;
        end
        check();
        $finish;
    end

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------

    // Mismatches of one chain against an assumed length and polarity
    function automatic int misses(int chain, int delay, logic invert, output int unknown);
        int count = 0;
        unknown = 0;
        for (int cycle = delay; cycle < cycles; cycle++) begin
            if ($isunknown(shifted_out[cycle][chain])) begin
                unknown++;
            end else if (shifted_out[cycle][chain] !== (shifted_in[cycle - delay][source[chain]] ^ invert)) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic string pad(string text, int width);
        while (text.len() < width) begin
            text = {text, " "};
        end
        return text;
    endfunction

    task automatic check();
        int failing = 0;
        $display("scan shift: %0d chains, %0d cycles at %0d ps", CHAINS, cycles, PERIOD);
        $display("chain  from          to              length  polarity  result");
        for (int chain = 0; chain < CHAINS; chain++) begin
            int    unknown;
            int    wrong;
            string result;
            wrong = misses(chain, length[chain], polarity[chain], unknown);
            if (length[chain] == 0) begin
                result = "FAIL no traced chain";
            end else if (wrong == 0 && unknown == 0) begin
                result = "PASS";
            end else begin
                int found = -1;
                int found_unknown;
                logic found_invert;
                result = $sformatf("FAIL %0d mismatches, %0d x", wrong, unknown);

                // Delay and polarity that the simulation shows instead
                for (int delay = 0; delay < cycles - 16 && found < 0; delay++) begin
                    for (int invert = 0; invert < 2 && found < 0; invert++) begin
                        if (misses(chain, delay, 1'(invert), found_unknown) == 0 && found_unknown == 0) begin
                            found = delay;
                            found_invert = 1'(invert);
                        end
                    end
                end
                if (found >= 0) begin
                    result = {result, $sformatf(", simulated length %0d %s", found, found_invert ? "inverted" : "true")};
                end else begin
                    result = {result, ", no length fits"};
                end
            end
            if (result != "PASS") begin
                failing++;
                $error("chain %0d: %s", chain, result);
            end
            $display("%5d  %s %s %6d  %s  %s", chain,
                     pad(length[chain] == 0 ? "-" : $sformatf("scan_in[%0d]", source[chain]), 13),
                     pad($sformatf("scan_out[%0d]", chain), 14), length[chain],
                     pad(polarity[chain] ? "inverted" : "true", 8), result);
        end
        $display("scan shift: %0d chains pass, %0d fail", CHAINS - failing, failing);
    endtask

endmodule
