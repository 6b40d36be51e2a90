// ============================================================================
// scan_flush_tb.sv : scan shift through every chain of a netlist
// ============================================================================
`timescale 1ns/1ps

module scan_flush_tb #(
    parameter int CHAINS = 2
);

    // Settings
    localparam real PERIOD_NS = 10.0;
    localparam int  EXTRA     = 128;

    string chain_file;
    int    lengths    [CHAINS];
    bit    inverts    [CHAINS];
    int    longest;

    logic              clk = 1'b0;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Every clock runs at the shift period. Other inputs float, since the
    // scan multiplexer of every flop selects SI while scan_en is 1.
`ifdef SCAN_TOP_LEVEL
    age_top dut (
        .clk_link (clk),
        .clk_ft   (clk),
        .clk_fab  (clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`else
    age_slice dut (
        .clk_link (clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

    always #(PERIOD_NS / 2) clk = ~clk;

    // Chain table
    initial begin
        int handle, chain, length, invert, count;
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("BENCH FAIL no +chains=FILE");
            $finish;
        end
        handle = $fopen(chain_file, "r");
        if (handle == 0) begin
            $display("BENCH FAIL cannot open %s", chain_file);
            $finish;
        end
        count = 0;
        longest = 0;
        while ($fscanf(handle, "%d %d %d\n", chain, length, invert) == 3) begin
            if (chain < 0 || chain >= CHAINS || length < 1) begin
                $display("BENCH FAIL bad row for chain %0d in %s", chain, chain_file);
                $finish;
            end
            lengths[chain] = length;
            inverts[chain] = invert[0];
            if (length > longest) longest = length;
            count++;
        end
        $fclose(handle);
        if (count != CHAINS) begin
            $display("BENCH FAIL %s gives %0d chains, expected %0d", chain_file, count, CHAINS);
            $finish;
        end
    end

    // Shift and compare
    // The bit driven before edge k leaves the chain ahead of the falling edge
    // after edge k + length - 1, where it is sampled before the next drive.
    bit sent     [CHAINS][$];
    int compared [CHAINS];
    int errors = 0;

    initial begin
        bit [31:0] lfsr [CHAINS];
        bit        expected;
        int        cycle;
        #1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
            compared[chain] = 0;
        end
        for (cycle = 0; cycle < longest + EXTRA; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= lengths[chain]) begin
                    expected = sent[chain][cycle - lengths[chain]] ^ inverts[chain];
                    if (scan_out[chain] !== expected) begin
                        if (errors < 20) begin
                            $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b",
                                     chain, cycle, scan_out[chain], expected);
                        end
                        errors++;
                    end
                    compared[chain]++;
                end
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                sent[chain].push_back(lfsr[chain][0]);
                scan_in[chain] = lfsr[chain][0];
            end
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %s, %0d bits compared", chain, lengths[chain],
                     inverts[chain] ? "inverting" : "true", compared[chain]);
        end
        if (errors == 0) begin
            $display("%0d chains flushed", CHAINS);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d bits wrong", errors);
        end
        $finish;
    end

endmodule
