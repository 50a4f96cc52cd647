`timescale 1ns/1ps
// Four-state reset check of fornax_lnk, or of fornax_lnk8 with FORNAX_LNK8, for the RTL and
// for netlists

module reset_tb;

`ifdef FORNAX_LNK8
    localparam CELLS = 8;
`else
    localparam CELLS = 6;
`endif
    localparam CORE_HALF_NS = 0.49;
    localparam RING_HALF_NS = 5.0;

    // Both resets are held for about 80 core cycles, well past the pipeline depth.
    localparam RELEASE_NS = 80.3;
    localparam CHECK_CORE_CYCLES = 256;

    reg clk_core = 1'b0;
    reg clk_ring = 1'b0;

    always #(CORE_HALF_NS) clk_core = ~clk_core;

    initial begin
        #0.37;
        forever #(RING_HALF_NS) clk_ring = ~clk_ring;
    end

    // Data inputs stay unknown throughout, so that only the strobes and the
    // resets can make an output known.
    reg                   rst_core_n = 1'b0;
    reg                   rst_ring_n = 1'b0;
    reg  [255:0]          pix_data = {256{1'bx}};
    reg                   pix_valid = 1'b0;
    reg                   pix_last = 1'b0;
    wire                  pix_ready;
    wire [24*CELLS-1:0]   trk_data;
    wire                  trk_valid;
    wire [23:0]           halo_w_out_data;
    wire                  halo_w_out_valid;
    wire [23:0]           halo_e_out_data;
    wire                  halo_e_out_valid;
    reg  [23:0]           halo_w_in_data = {24{1'bx}};
    reg                   halo_w_in_valid = 1'b0;
    reg  [23:0]           halo_e_in_data = {24{1'bx}};
    reg                   halo_e_in_valid = 1'b0;
    reg  [15:0]           ring_in_data = {16{1'bx}};
    reg                   ring_in_valid = 1'b0;
    wire [15:0]           ring_out_data;
    wire                  ring_out_valid;
    reg                   scan_en = 1'b0;
    reg  [15:0]           scan_in = {16{1'bx}};
    wire [15:0]           scan_out;

`ifdef FORNAX_LNK8
    fornax_lnk8 dut (
`else
    fornax_lnk dut (
`endif
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .pix_data(pix_data),
        .pix_valid(pix_valid),
        .pix_last(pix_last),
        .pix_ready(pix_ready),
        .trk_data(trk_data),
        .trk_valid(trk_valid),
        .halo_w_out_data(halo_w_out_data),
        .halo_w_out_valid(halo_w_out_valid),
        .halo_e_out_data(halo_e_out_data),
        .halo_e_out_valid(halo_e_out_valid),
        .halo_w_in_data(halo_w_in_data),
        .halo_w_in_valid(halo_w_in_valid),
        .halo_e_in_data(halo_e_in_data),
        .halo_e_in_valid(halo_e_in_valid),
        .clk_ring(clk_ring),
        .rst_ring_n(rst_ring_n),
        .ring_in_data(ring_in_data),
        .ring_in_valid(ring_in_valid),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // control outputs
    integer core_checks = 0;
    integer ring_checks = 0;
    integer control_faults = 0;
    reg     core_settled = 1'b0;
    reg     ring_settled = 1'b0;

    task check_control;
        input [8*20:1] name;
        input          value;
        begin
            if (value !== 1'b0 && value !== 1'b1) begin
                if (control_faults < 20)
                    $display("ERROR %0.3f ns: %0s is %b after reset", $realtime, name, value);
                control_faults = control_faults + 1;
            end else if (value !== 1'b0) begin
                if (control_faults < 20)
                    $display("ERROR %0.3f ns: %0s is 1 after reset with no traffic", $realtime, name);
                control_faults = control_faults + 1;
            end
        end
    endtask

    // data outputs, judged apart
    integer unknown_trk = 0;
    integer unknown_halo_w = 0;
    integer unknown_halo_e = 0;
    integer unknown_ring = 0;
    integer unknown_scan = 0;

    function integer unknown_bits;
        input [24*CELLS-1:0] value;
        input integer        width;
        integer i;
        begin
            unknown_bits = 0;
            for (i = 0; i < width; i = i + 1)
                if (value[i] !== 1'b0 && value[i] !== 1'b1)
                    unknown_bits = unknown_bits + 1;
        end
    endfunction

    function integer larger;
        input integer a;
        input integer b;
        larger = (a > b) ? a : b;
    endfunction

    // reset sequence
    initial begin
        #(RELEASE_NS);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;

        // every core register is out of reset from the third edge; the ring outputs are checked from
        // the second ring edge, at which the node is still held in reset through its register
        repeat (3) @(posedge clk_core);
        core_settled = 1'b1;
    end

    initial begin
        #(RELEASE_NS);
        repeat (2) @(posedge clk_ring);
        ring_settled = 1'b1;
    end

    always @(negedge clk_core)
        if (core_settled) begin
            check_control("pix_ready", pix_ready);
            check_control("trk_valid", trk_valid);
            check_control("halo_w_out_valid", halo_w_out_valid);
            check_control("halo_e_out_valid", halo_e_out_valid);
            unknown_trk = larger(unknown_trk, unknown_bits(trk_data, 24 * CELLS));
            unknown_halo_w = larger(unknown_halo_w, unknown_bits(halo_w_out_data, 24));
            unknown_halo_e = larger(unknown_halo_e, unknown_bits(halo_e_out_data, 24));
            unknown_scan = larger(unknown_scan, unknown_bits(scan_out, 16));
            core_checks = core_checks + 1;
        end

    always @(negedge clk_ring)
        if (ring_settled) begin
            check_control("ring_out_valid", ring_out_valid);
            unknown_ring = larger(unknown_ring, unknown_bits(ring_out_data, 16));
            ring_checks = ring_checks + 1;
        end

    // verdicts
    initial begin
        wait (core_checks == CHECK_CORE_CYCLES);
        $display("checked: %0d core cycles and %0d ring cycles after release", core_checks, ring_checks);
        $display("data outputs, most unknown bits in any checked cycle: trk_data %0d of %0d, halo_w_out_data %0d of 24, halo_e_out_data %0d of 24, ring_out_data %0d of 16, scan_out %0d of 16",
                 unknown_trk, 24 * CELLS, unknown_halo_w, unknown_halo_e, unknown_ring, unknown_scan);
        if (unknown_trk + unknown_halo_w + unknown_halo_e + unknown_ring + unknown_scan == 0)
            $display("RESET DATA KNOWN");
        else
            $display("RESET DATA UNKNOWN");
        if (ring_checks < 8)
            $display("RESET FAIL: only %0d ring cycles checked", ring_checks);
        else if (control_faults != 0)
            $display("RESET FAIL: %0d faults on the control outputs", control_faults);
        else
            $display("RESET PASS");
        $finish;
    end

endmodule
