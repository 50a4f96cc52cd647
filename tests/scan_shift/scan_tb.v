`timescale 1ns/1ps
// Scan shift of every chain of a fornax_lnk netlist, or of fornax_lnk8 with FORNAX_LNK8, at
// 100 MHz on both clocks

module scan_tb;

    localparam CHAINS = 16;
`ifdef FORNAX_LNK8
    localparam CELLS = 8;
`else
    localparam CELLS = 6;
`endif
    localparam HALF_NS = 5.0;

    // Room behind the longest chain for every chain's marker to come out
    localparam TAIL = 128;
    localparam MAX_CYCLES = 4096;

    reg clk = 1'b0;

    // The tester drives both clocks from one source, so they rise together.
    always #(HALF_NS) clk = ~clk;

    reg  [15:0]         scan_in = 16'd0;
    wire [15:0]         scan_out;
    wire [CHAINS-1:0]   chain_out;
    wire                pix_ready;
    wire [24*CELLS-1:0] trk_data;
    wire                trk_valid;
    wire [23:0]         halo_w_out_data;
    wire                halo_w_out_valid;
    wire [23:0]         halo_e_out_data;
    wire                halo_e_out_valid;
    wire [15:0]         ring_out_data;
    wire                ring_out_valid;

    integer chain_length [0:CHAINS-1];
    reg     chain_inverts [0:CHAINS-1];

    // chain lengths, inversions and where each chain comes out
    `include "chains.vh"

`ifdef FORNAX_LNK8
    fornax_lnk8 dut (
`else
    fornax_lnk dut (
`endif
        .clk_core(clk),
        .rst_core_n(1'b1),
        .pix_data(256'd0),
        .pix_valid(1'b0),
        .pix_last(1'b0),
        .pix_ready(pix_ready),
        .trk_data(trk_data),
        .trk_valid(trk_valid),
        .halo_w_out_data(halo_w_out_data),
        .halo_w_out_valid(halo_w_out_valid),
        .halo_e_out_data(halo_e_out_data),
        .halo_e_out_valid(halo_e_out_valid),
        .halo_w_in_data(24'd0),
        .halo_w_in_valid(1'b0),
        .halo_e_in_data(24'd0),
        .halo_e_in_valid(1'b0),
        .clk_ring(clk),
        .rst_ring_n(1'b1),
        .ring_in_data(16'd0),
        .ring_in_valid(1'b0),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid),
`ifdef SCAN_OUT_PORT
        .scan_out(scan_out),
`endif
        .scan_en(1'b1),
        .scan_in(scan_in)
    );

    // Pattern 0011 repeated, with one inverted marker bit per chain at a
    // cycle of its own, so that a chain one or four cells off, or two chains
    // crossed, show.
    function pattern_bit;
        input integer chain;
        input integer cycle;
        begin
            pattern_bit = (cycle % 4) >= 2;
            if (cycle == 8 + 5 * chain)
                pattern_bit = ~pattern_bit;
        end
    endfunction

    reg     sent [0:CHAINS-1][0:MAX_CYCLES-1];
    integer longest;
    integer cycles;
    integer cycle;
    integer chain;
    integer compared [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer first_bad [0:CHAINS-1];
    integer failed_chains;
    reg     want;

    initial begin
        #1;
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (chain_length[chain] < 1) begin
                $display("SCAN FAIL: chain %0d has no length", chain);
                $finish;
            end
            if (chain_length[chain] > longest)
                longest = chain_length[chain];
            compared[chain] = 0;
            mismatches[chain] = 0;
            first_bad[chain] = -1;
        end
        cycles = longest + TAIL;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL: chains of %0d cells are longer than the testbench allows", longest);
            $finish;
        end

        // Each falling edge reads what the rising edge before it shifted out,
        // and puts the next bit on scan_in.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= chain_length[chain]) begin
                    want = sent[chain][cycle - chain_length[chain]] ^ chain_inverts[chain];
                    compared[chain] = compared[chain] + 1;
                    if (chain_out[chain] !== want) begin
                        if (mismatches[chain] == 0)
                            first_bad[chain] = cycle;
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                end
                sent[chain][cycle] = pattern_bit(chain, cycle);
                scan_in[chain] = sent[chain][cycle];
            end
        end

        failed_chains = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d: %0d flops, %0s, %0d bits compared, %0d wrong", chain,
                     chain_length[chain], chain_inverts[chain] ? "inverting" : "not inverting",
                     compared[chain], mismatches[chain]);
            if (mismatches[chain] != 0) begin
                $display("    first wrong bit at shift cycle %0d", first_bad[chain]);
                failed_chains = failed_chains + 1;
            end
        end
        if (failed_chains == 0)
            $display("SCAN PASS: %0d chains flushed, %0d shift cycles", CHAINS, cycles);
        else
            $display("SCAN FAIL: %0d of %0d chains did not return the pattern", failed_chains, CHAINS);
        $finish;
    end

endmodule
