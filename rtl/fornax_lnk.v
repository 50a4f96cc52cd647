// Fornax-LNK, one slice of the Level-1 track linker
//
// The loader frames each event into pixel buffer A or B, the sweep reads the
// 6,144 masks from both banks in 256 cycles, and the mask stages carry the
// west bank's masks east and the east bank's masks west past every matcher.
// The resolver exchanges the edge tracks with the neighbour slices, removes
// duplicates and sends the tracks south. The ring node in the clk_ring domain
// reaches the register block over a four-phase handshake.

module fornax_lnk #(
    parameter PHI_CELLS = 6
) (
    input                         clk_core,
    input                         rst_core_n,

    input      [255:0]            pix_data,
    input                         pix_valid,
    input                         pix_last,
    output                        pix_ready,

    output     [24*PHI_CELLS-1:0] trk_data,
    output                        trk_valid,

    output     [23:0]             halo_w_out_data,
    output                        halo_w_out_valid,
    output     [23:0]             halo_e_out_data,
    output                        halo_e_out_valid,
    input      [23:0]             halo_w_in_data,
    input                         halo_w_in_valid,
    input      [23:0]             halo_e_in_data,
    input                         halo_e_in_valid,

    input                         clk_ring,
    input                         rst_ring_n,
    input      [15:0]             ring_in_data,
    input                         ring_in_valid,
    output     [15:0]             ring_out_data,
    output                        ring_out_valid,

    input                         scan_en,
    input      [15:0]             scan_in,
    output     [15:0]             scan_out
);

    // mask stages each way, one per column pair
    localparam STAGES = (PHI_CELLS + 1) / 2;

    // Cycles from the sweep's last address to the final result of cells 1
    // and PHI_CELLS: SRAM and read register, the mask stages, then the hit
    // register, two compare stages, the done register and the combine.
    localparam RESULT_DELAY = 2 + STAGES + 5;

    localparam BITS = (PHI_CELLS + 2) * 64;

    // resets
    wire                      rst_core_sync_n;
    wire                      rst_ring_sync_n;
    reg                       rst;
    wire                      rst_port;
    reg                       rst_ring;

    // loader
    wire [BITS-1:0]           buffer_a;
    wire [BITS-1:0]           buffer_b;
    wire                      clk_buffer_a;
    wire                      clk_buffer_b;
    wire                      buffer_gate_enable_a;
    wire                      buffer_gate_enable_b;
    wire                      sweep_request;
    wire                      event_taken;
    wire                      event_taken_tag;
    wire                      framing_error;
    wire [1:0]                buffer_held;
    wire                      discarding;
    wire                      beat_pending;

    // sweep and dictionary access
    wire                      sweep_start;
    wire                      sweep_start_tag;
    wire                      sweep_valid;
    wire                      sweep_tag;
    wire                      sweep_last;
    wire [7:0]                sweep_address;
    wire                      access_valid_west;
    wire                      access_valid_east;
    wire                      access_write;
    wire                      access_all;
    wire [2:0]                access_sram;
    wire [7:0]                access_address;
    wire [63:0]               access_write_data;
    wire                      readback_valid_west;
    wire [63:0]               readback_data_west;
    wire                      readback_valid_east;
    wire [63:0]               readback_data_east;
    wire                      dict_write_done;
    wire                      dict_read_valid;
    wire [63:0]               dict_read_data;
    wire                      clk_bank_west;
    wire                      clk_bank_east;
    wire                      bank_gate_enable_west;
    wire                      bank_gate_enable_east;

    // mask group buses, index 0 from the bank and k from stage k
    wire [STAGES:0]           west_valid;
    wire [STAGES:0]           west_tag;
    wire [2*STAGES+1:2]       west_select_tag;
    wire [STAGES:0]           west_last;
    wire [8*STAGES+7:0]       west_address;
    wire [384*STAGES+383:0]   west_masks;
    wire [STAGES:0]           east_valid;
    wire [STAGES:0]           east_tag;
    wire [2*STAGES+1:2]       east_select_tag;
    wire [STAGES:0]           east_last;
    wire [8*STAGES+7:0]       east_address;
    wire [384*STAGES+383:0]   east_masks;
    wire [STAGES:1]           stage_busy_west;
    wire [STAGES:1]           stage_busy_east;

    // matchers
    wire [24*PHI_CELLS-1:0]   tracks;
    wire [PHI_CELLS:1]        release_west;
    wire [PHI_CELLS:1]        release_west_tag;
    wire [PHI_CELLS:1]        release_east;
    wire [PHI_CELLS:1]        release_east_tag;
    wire [PHI_CELLS:1]        matcher_busy;

    // control
    wire                      run_next;
    wire [1:0]                halo_window;
    wire                      dict_go;
    wire                      dict_write;
    wire [3:0]                dict_sram;
    wire [7:0]                dict_address;
    wire                      clear_start;
    wire                      clear_busy;
    wire                      halo_w_missing;
    wire                      halo_e_missing;
    wire [8:0]                latency_last;
    wire [8:0]                latency_max;

    // ring crossing
    wire                      request;
    wire [7:0]                request_address;
    wire                      request_write;
    wire [63:0]               request_data;
    wire                      acknowledge;
    wire                      response_error;
    wire [63:0]               response_data;
    wire                      core_access_valid;
    wire [7:0]                core_access_address;
    wire                      core_access_write;
    wire [63:0]               core_access_data;
    wire                      core_access_ready;
    wire                      core_access_error;
    wire [63:0]               core_access_read_data;

    // The scan chains are stitched in the layout.
    assign scan_out = 16'd0;

    // reset synchronizers
    reset_sync u_reset_core (
        .clk(clk_core),
        .rst_async_n(rst_core_n),
        .rst_sync_n(rst_core_sync_n)
    );

    reset_sync u_reset_ring (
        .clk(clk_ring),
        .rst_async_n(rst_ring_n),
        .rst_sync_n(rst_ring_sync_n)
    );

    // The synchronizer's output drives only the pixel port's ready gate, which
    // must fall at once, and this register, which fans out to every core flop.
    assign rst_port = ~rst_core_sync_n;

    always @(posedge clk_core)
        rst <= rst_port;

    // The ring node is reset through a register too, so that all of its flops, which take the
    // reset through their D logic, see its assertion at the same clk_ring edge.
    always @(posedge clk_ring)
        rst_ring <= ~rst_ring_sync_n;

    // pixel buffers
    clock_gate u_gate_buffer_a (
        .clk(clk_core),
        .enable(buffer_gate_enable_a | rst),
        .test_enable(scan_en),
        .gated_clk(clk_buffer_a)
    );

    clock_gate u_gate_buffer_b (
        .clk(clk_core),
        .enable(buffer_gate_enable_b | rst),
        .test_enable(scan_en),
        .gated_clk(clk_buffer_b)
    );

    loader #(
        .PHI_CELLS(PHI_CELLS)
    ) u_loader (
        .clk(clk_core),
        .clk_buffer_a(clk_buffer_a),
        .clk_buffer_b(clk_buffer_b),
        .rst(rst),
        .rst_port(rst_port),
        .pix_data(pix_data),
        .pix_valid(pix_valid),
        .pix_last(pix_last),
        .pix_ready(pix_ready),
        .run_next(run_next),
        .sweep_running(sweep_valid),
        .sweep_address(sweep_address),
        .release_west(release_west[PHI_CELLS]),
        .release_west_tag(release_west_tag[PHI_CELLS]),
        .release_east(release_east[1]),
        .release_east_tag(release_east_tag[1]),
        .buffer_a(buffer_a),
        .buffer_b(buffer_b),
        .gate_enable_a(buffer_gate_enable_a),
        .gate_enable_b(buffer_gate_enable_b),
        .event_taken(event_taken),
        .event_taken_tag(event_taken_tag),
        .sweep_start(sweep_start),
        .sweep_start_tag(sweep_start_tag),
        .sweep_request(sweep_request),
        .framing_error(framing_error),
        .buffer_held(buffer_held),
        .discarding(discarding),
        .beat_pending(beat_pending)
    );

    // sweep
    sweep_controller u_sweep (
        .clk(clk_core),
        .rst(rst),
        .sweep_start(sweep_start),
        .sweep_start_tag(sweep_start_tag),
        .sweep_valid(sweep_valid),
        .sweep_tag(sweep_tag),
        .sweep_last(sweep_last),
        .sweep_address(sweep_address),
        .dict_go(dict_go),
        .dict_write(dict_write),
        .dict_sram(dict_sram),
        .dict_address(dict_address),
        .dict_data(core_access_data),
        .clear_start(clear_start),
        .clear_busy(clear_busy),
        .access_valid_west(access_valid_west),
        .access_valid_east(access_valid_east),
        .access_write(access_write),
        .access_all(access_all),
        .access_sram(access_sram),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .readback_valid_west(readback_valid_west),
        .readback_data_west(readback_data_west),
        .readback_valid_east(readback_valid_east),
        .readback_data_east(readback_data_east),
        .dict_write_done(dict_write_done),
        .dict_read_valid(dict_read_valid),
        .dict_read_data(dict_read_data)
    );

    // dictionary banks
    clock_gate u_gate_bank_west (
        .clk(clk_core),
        .enable(bank_gate_enable_west | rst),
        .test_enable(scan_en),
        .gated_clk(clk_bank_west)
    );

    dictionary_bank u_bank_west (
        .clk(clk_core),
        .clk_gated(clk_bank_west),
        .rst(rst),
        .sweep_valid(sweep_valid),
        .sweep_tag(sweep_tag),
        .sweep_last(sweep_last),
        .sweep_address(sweep_address),
        .access_valid(access_valid_west),
        .access_write(access_write),
        .access_all(access_all),
        .access_sram(access_sram),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .group_valid(west_valid[0]),
        .group_tag(west_tag[0]),
        .group_last(west_last[0]),
        .group_address(west_address[7:0]),
        .group_masks(west_masks[383:0]),
        .readback_valid(readback_valid_west),
        .readback_data(readback_data_west),
        .gate_enable(bank_gate_enable_west)
    );

    clock_gate u_gate_bank_east (
        .clk(clk_core),
        .enable(bank_gate_enable_east | rst),
        .test_enable(scan_en),
        .gated_clk(clk_bank_east)
    );

    dictionary_bank u_bank_east (
        .clk(clk_core),
        .clk_gated(clk_bank_east),
        .rst(rst),
        .sweep_valid(sweep_valid),
        .sweep_tag(sweep_tag),
        .sweep_last(sweep_last),
        .sweep_address(sweep_address),
        .access_valid(access_valid_east),
        .access_write(access_write),
        .access_all(access_all),
        .access_sram(access_sram),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .group_valid(east_valid[0]),
        .group_tag(east_tag[0]),
        .group_last(east_last[0]),
        .group_address(east_address[7:0]),
        .group_masks(east_masks[383:0]),
        .readback_valid(readback_valid_east),
        .readback_data(readback_data_east),
        .gate_enable(bank_gate_enable_east)
    );

    // mask stages, west-bank masks flowing east and east-bank masks flowing west
    genvar k;
    generate
        for (k = 1; k <= STAGES; k = k + 1) begin : u_stage_west
            wire gated_clk;
            wire gate_enable;

            clock_gate u_gate (
                .clk(clk_core),
                .enable(gate_enable | rst),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            mask_stage u_stage (
                .clk(clk_core),
                .clk_gated(gated_clk),
                .rst(rst),
                .in_valid(west_valid[k-1]),
                .in_tag(west_tag[k-1]),
                .in_last(west_last[k-1]),
                .in_address(west_address[8*(k-1) +: 8]),
                .in_masks(west_masks[384*(k-1) +: 384]),
                .out_valid(west_valid[k]),
                .out_tag(west_tag[k]),
                .out_select_tag(west_select_tag[2*k +: 2]),
                .out_last(west_last[k]),
                .out_address(west_address[8*k +: 8]),
                .out_masks(west_masks[384*k +: 384]),
                .gate_enable(gate_enable)
            );

            assign stage_busy_west[k] = gate_enable;
        end

        for (k = 1; k <= STAGES; k = k + 1) begin : u_stage_east
            wire gated_clk;
            wire gate_enable;

            clock_gate u_gate (
                .clk(clk_core),
                .enable(gate_enable | rst),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            mask_stage u_stage (
                .clk(clk_core),
                .clk_gated(gated_clk),
                .rst(rst),
                .in_valid(east_valid[k-1]),
                .in_tag(east_tag[k-1]),
                .in_last(east_last[k-1]),
                .in_address(east_address[8*(k-1) +: 8]),
                .in_masks(east_masks[384*(k-1) +: 384]),
                .out_valid(east_valid[k]),
                .out_tag(east_tag[k]),
                .out_select_tag(east_select_tag[2*k +: 2]),
                .out_last(east_last[k]),
                .out_address(east_address[8*k +: 8]),
                .out_masks(east_masks[384*k +: 384]),
                .gate_enable(gate_enable)
            );

            assign stage_busy_east[k] = gate_enable;
        end
    endgenerate

    // matchers, cell c served by west stage ceil(c/2) and east stage ceil((PHI_CELLS-c+1)/2)
    genvar c;
    generate
        for (c = 1; c <= PHI_CELLS; c = c + 1) begin : u_matcher
            localparam WEST_STAGE = (c + 1) / 2;
            localparam EAST_STAGE = (PHI_CELLS - c + 2) / 2;

            wire         gated_clk;
            wire         gate_enable;
            wire [191:0] window_a;
            wire [191:0] window_b;

            // three-cell window, superlayer by superlayer, west cell first
            assign window_a = {buffer_a[64*(c+1)+40 +: 24], buffer_a[64*c+40 +: 24], buffer_a[64*(c-1)+40 +: 24],
                               buffer_a[64*(c+1)+16 +: 24], buffer_a[64*c+16 +: 24], buffer_a[64*(c-1)+16 +: 24],
                               buffer_a[64*(c+1)+8 +: 8], buffer_a[64*c+8 +: 8], buffer_a[64*(c-1)+8 +: 8],
                               buffer_a[64*(c+1) +: 8], buffer_a[64*c +: 8], buffer_a[64*(c-1) +: 8]};
            assign window_b = {buffer_b[64*(c+1)+40 +: 24], buffer_b[64*c+40 +: 24], buffer_b[64*(c-1)+40 +: 24],
                               buffer_b[64*(c+1)+16 +: 24], buffer_b[64*c+16 +: 24], buffer_b[64*(c-1)+16 +: 24],
                               buffer_b[64*(c+1)+8 +: 8], buffer_b[64*c+8 +: 8], buffer_b[64*(c-1)+8 +: 8],
                               buffer_b[64*(c+1) +: 8], buffer_b[64*c +: 8], buffer_b[64*(c-1) +: 8]};

            clock_gate u_gate (
                .clk(clk_core),
                .enable(gate_enable | rst),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            matcher u_cell (
                .clk(clk_core),
                .clk_gated(gated_clk),
                .rst(rst),
                .west_valid(west_valid[WEST_STAGE]),
                .west_tag(west_select_tag[2*WEST_STAGE + (c - 1) % 2]),
                .west_last(west_last[WEST_STAGE]),
                .west_address(west_address[8*WEST_STAGE +: 8]),
                .west_masks(west_masks[384*WEST_STAGE +: 384]),
                .east_valid(east_valid[EAST_STAGE]),
                .east_tag(east_select_tag[2*EAST_STAGE + (PHI_CELLS - c) % 2]),
                .east_last(east_last[EAST_STAGE]),
                .east_address(east_address[8*EAST_STAGE +: 8]),
                .east_masks(east_masks[384*EAST_STAGE +: 384]),
                .window_a(window_a),
                .window_b(window_b),
                .result_track(tracks[24*(c-1) +: 24]),
                .release_west(release_west[c]),
                .release_west_tag(release_west_tag[c]),
                .release_east(release_east[c]),
                .release_east_tag(release_east_tag[c]),
                .gate_enable(gate_enable)
            );

            assign matcher_busy[c] = gate_enable;
        end
    endgenerate

    // resolver and output
    resolver #(
        .PHI_CELLS(PHI_CELLS),
        .RESULT_DELAY(RESULT_DELAY)
    ) u_resolver (
        .clk(clk_core),
        .rst(rst),
        .sweep_valid(sweep_valid),
        .sweep_last(sweep_last),
        .sweep_tag(sweep_tag),
        .halo_window(halo_window),
        .tracks(tracks),
        .halo_w_in_data(halo_w_in_data),
        .halo_w_in_valid(halo_w_in_valid),
        .halo_e_in_data(halo_e_in_data),
        .halo_e_in_valid(halo_e_in_valid),
        .halo_w_out_data(halo_w_out_data),
        .halo_w_out_valid(halo_w_out_valid),
        .halo_e_out_data(halo_e_out_data),
        .halo_e_out_valid(halo_e_out_valid),
        .trk_data(trk_data),
        .trk_valid(trk_valid),
        .event_taken(event_taken),
        .event_taken_tag(event_taken_tag),
        .halo_w_missing(halo_w_missing),
        .halo_e_missing(halo_e_missing),
        .latency_last(latency_last),
        .latency_max(latency_max)
    );

    // registers
    register_block u_registers (
        .clk(clk_core),
        .rst(rst),
        .access_valid(core_access_valid),
        .access_address(core_access_address),
        .access_write(core_access_write),
        .access_data(core_access_data[11:0]),
        .response_ready(core_access_ready),
        .response_error(core_access_error),
        .response_data(core_access_read_data),
        .run_next(run_next),
        .halo_window(halo_window),
        .dict_go(dict_go),
        .dict_write(dict_write),
        .dict_sram(dict_sram),
        .dict_address(dict_address),
        .clear_start(clear_start),
        .dict_write_done(dict_write_done),
        .dict_read_valid(dict_read_valid),
        .dict_read_data(dict_read_data),
        .sweep_running(sweep_valid),
        .clear_busy(clear_busy),
        .buffer_held(buffer_held),
        .discarding(discarding),
        .beat_pending(beat_pending),
        .sweep_request(sweep_request),
        .units_busy((|stage_busy_west) | (|stage_busy_east) | (|matcher_busy)),
        .event_sent(trk_valid),
        .framing_error(framing_error),
        .halo_w_missing(halo_w_missing),
        .halo_e_missing(halo_e_missing),
        .latency_last(latency_last),
        .latency_max(latency_max)
    );

    // ring crossing, core side
    core_handshake u_handshake (
        .clk(clk_core),
        .rst(rst),
        .request(request),
        .request_address(request_address),
        .request_write(request_write),
        .request_data(request_data),
        .acknowledge(acknowledge),
        .response_error(response_error),
        .response_data(response_data),
        .access_valid(core_access_valid),
        .access_address(core_access_address),
        .access_write(core_access_write),
        .access_data(core_access_data),
        .access_ready(core_access_ready),
        .access_error(core_access_error),
        .access_read_data(core_access_read_data)
    );

    // ring node, clk_ring domain
    ring_node u_ring_node (
        .clk(clk_ring),
        .rst(rst_ring),
        .ring_in_data(ring_in_data),
        .ring_in_valid(ring_in_valid),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid),
        .request(request),
        .request_address(request_address),
        .request_write(request_write),
        .request_data(request_data),
        .acknowledge(acknowledge),
        .response_error(response_error),
        .response_data(response_data)
    );

endmodule
