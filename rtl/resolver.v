// Clone resolver, halo exchange and track output
//
// A phase counter starts when a sweep presents its last address, since the
// matchers' results follow a fixed number of cycles later. The edge tracks go
// to the neighbours in the send cycle S, and each neighbour's first strobe
// within HALO_WINDOW cycles of S is kept. When the window closes, each
// adjacent pair on one SL3 pixel drops its weaker track, and the tracks go
// out with trk_valid.

module resolver #(
    parameter PHI_CELLS = 8,
    parameter RESULT_DELAY = 11
) (
    input                              clk,
    input                              rst,

    // sweep and control
    input                              sweep_valid,
    input                              sweep_last,
    input                              sweep_tag,
    input      [1:0]                   halo_window,

    // unresolved tracks, cell 1 in bits 23:0
    input      [24*PHI_CELLS-1:0]      tracks,

    // neighbour slices
    input      [23:0]                  halo_w_in_data,
    input                              halo_w_in_valid,
    input      [23:0]                  halo_e_in_data,
    input                              halo_e_in_valid,
    output reg [23:0]                  halo_w_out_data,
    output reg                         halo_w_out_valid,
    output reg [23:0]                  halo_e_out_data,
    output reg                         halo_e_out_valid,

    // output
    output reg [24*PHI_CELLS-1:0]      trk_data,
    output reg                         trk_valid,

    // counters
    input                              event_taken,
    input                              event_taken_tag,
    output reg                         halo_w_missing,
    output reg                         halo_e_missing,
    output reg [8:0]                   latency_last,
    output reg [8:0]                   latency_max
);

    localparam [5:0] SEND_PHASE = RESULT_DELAY[5:0];
    localparam [5:0] CENTRE_PHASE = SEND_PHASE + 6'd2;

    reg         active;
    reg  [5:0]  phase;
    reg  [1:0]  window;
    reg         event_tag;

    reg  [13:0] west_pin_data;
    reg         west_pin_valid;
    reg  [13:0] east_pin_data;
    reg         east_pin_valid;
    reg  [13:0] west_held;
    reg         west_captured;
    reg  [13:0] east_held;
    reg         east_captured;

    reg  [8:0]  latency_count_a;
    reg  [8:0]  latency_count_b;
    reg         latency_running_a;
    reg         latency_running_b;

    wire [5:0]  first_phase;
    wire [5:0]  final_phase;
    wire        in_window;
    wire        finish;
    wire        take_west;
    wire        take_east;
    wire        west_present;
    wire        east_present;
    wire [13:0] west_track;
    wire [13:0] east_track;
    wire [8:0]  latency;

    // cell 0 and cell PHI_CELLS + 1 are the neighbours' edge tracks
    wire [PHI_CELLS+1:0]        sl3_found;
    wire [5*PHI_CELLS+9:0]      cell_bins;
    wire [7*PHI_CELLS+13:0]     cell_pixels;
    wire [PHI_CELLS:0]          duplicate;
    wire [PHI_CELLS:0]          west_wins;
    wire [PHI_CELLS:1]          dropped;
    wire [24*PHI_CELLS-1:0]     keep;

    // phase of the event, counted from its last address
    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            phase <= 6'd0;
            window <= 2'd0;
            event_tag <= 1'b0;
        end else if (sweep_valid & sweep_last) begin
            active <= 1'b1;
            phase <= 6'd1;
            window <= halo_window;
            event_tag <= sweep_tag;
        end else if (active) begin
            active <= ~finish;
            phase <= phase + 6'd1;
        end
    end

    assign first_phase = CENTRE_PHASE - {4'd0, window};
    assign final_phase = CENTRE_PHASE + {4'd0, window};
    assign in_window = active & (phase >= first_phase) & (phase <= final_phase);
    assign finish = active & (phase == final_phase);

    // halo out in the send cycle
    always @(posedge clk) begin
        if (rst) begin
            halo_w_out_data <= 24'd0;
            halo_w_out_valid <= 1'b0;
            halo_e_out_data <= 24'd0;
            halo_e_out_valid <= 1'b0;
        end else begin
            halo_w_out_valid <= active & (phase == SEND_PHASE);
            halo_e_out_valid <= active & (phase == SEND_PHASE);
            if (active & (phase == SEND_PHASE)) begin
                halo_w_out_data <= tracks[23:0];
                halo_e_out_data <= tracks[24*PHI_CELLS-1:24*(PHI_CELLS-1)];
            end
        end
    end

    // halo pin registers, only the fields that the clone rule reads: found, bin, SL3 hit, offset and slope
    always @(posedge clk) begin
        if (rst) begin
            west_pin_data <= 14'd0;
            west_pin_valid <= 1'b0;
            east_pin_data <= 14'd0;
            east_pin_valid <= 1'b0;
        end else begin
            west_pin_data <= {halo_w_in_data[23], halo_w_in_data[21:16], halo_w_in_data[14:8]};
            west_pin_valid <= halo_w_in_valid;
            east_pin_data <= {halo_e_in_data[23], halo_e_in_data[21:16], halo_e_in_data[14:8]};
            east_pin_valid <= halo_e_in_valid;
        end
    end

    // first strobe in the window
    assign take_west = in_window & west_pin_valid & ~west_captured;
    assign take_east = in_window & east_pin_valid & ~east_captured;

    always @(posedge clk) begin
        if (rst | (sweep_valid & sweep_last)) begin
            west_held <= 14'd0;
            west_captured <= 1'b0;
            east_held <= 14'd0;
            east_captured <= 1'b0;
        end else begin
            if (take_west) begin
                west_held <= west_pin_data;
                west_captured <= 1'b1;
            end
            if (take_east) begin
                east_held <= east_pin_data;
                east_captured <= 1'b1;
            end
        end
    end

    // A strobe in the last window cycle is used directly.
    assign west_present = west_captured | take_west;
    assign east_present = east_captured | take_east;
    assign west_track = west_captured ? west_held : west_pin_data;
    assign east_track = east_captured ? east_held : east_pin_data;

    // clone rule over adjacent pairs
    assign sl3_found[0] = west_present & west_track[13] & west_track[7];
    assign cell_bins[4:0] = west_track[12:8];
    assign cell_pixels[6:0] = west_track[6:0];
    assign sl3_found[PHI_CELLS+1] = east_present & east_track[13] & east_track[7];
    assign cell_bins[5*PHI_CELLS+5 +: 5] = east_track[12:8];
    assign cell_pixels[7*PHI_CELLS+7 +: 7] = east_track[6:0];

    genvar c;
    generate
        for (c = 1; c <= PHI_CELLS; c = c + 1) begin : g_field
            assign sl3_found[c] = tracks[24 * c - 1] & tracks[24 * c - 8];
            assign cell_bins[5 * c +: 5] = tracks[24 * (c - 1) + 17 +: 5];
            assign cell_pixels[7 * c +: 7] = tracks[24 * (c - 1) + 8 +: 7];
        end

        for (c = 0; c <= PHI_CELLS; c = c + 1) begin : g_pair
            wire [4:0] west_bin = cell_bins[5 * c +: 5];
            wire [4:0] east_bin = cell_bins[5 * (c + 1) +: 5];
            wire [6:0] west_pixel = cell_pixels[7 * c +: 7];
            wire [6:0] east_pixel = cell_pixels[7 * (c + 1) +: 7];

            // same SL3 pixel: equal slopes, and the west offset is the east offset plus 8
            assign duplicate[c] = sl3_found[c] & sl3_found[c + 1] & (west_pixel[1:0] == east_pixel[1:0]) & ({1'b0, west_pixel[6:2]} == {1'b0, east_pixel[6:2]} + 6'd8);
            assign west_wins[c] = (west_bin >= east_bin);
        end

        for (c = 1; c <= PHI_CELLS; c = c + 1) begin : g_cell
            assign dropped[c] = (duplicate[c - 1] & west_wins[c - 1]) | (duplicate[c] & ~west_wins[c]);
            assign keep[24 * (c - 1) +: 24] = {24{~dropped[c]}};
        end
    endgenerate

    // latency from the last beat, one counter per pixel buffer
    // Starting at 3 two cycles after the last beat, the count equals the
    // latency in the finish cycle, one cycle ahead of trk_valid.
    assign latency = event_tag ? latency_count_b : latency_count_a;

    always @(posedge clk) begin
        if (rst) begin
            latency_count_a <= 9'd0;
            latency_running_a <= 1'b0;
        end else if (event_taken & ~event_taken_tag) begin
            latency_count_a <= 9'd3;
            latency_running_a <= 1'b1;
        end else if (latency_running_a) begin
            latency_count_a <= latency_count_a + 9'd1;
            latency_running_a <= ~(finish & ~event_tag);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            latency_count_b <= 9'd0;
            latency_running_b <= 1'b0;
        end else if (event_taken & event_taken_tag) begin
            latency_count_b <= 9'd3;
            latency_running_b <= 1'b1;
        end else if (latency_running_b) begin
            latency_count_b <= latency_count_b + 9'd1;
            latency_running_b <= ~(finish & event_tag);
        end
    end

    // output register
    always @(posedge clk) begin
        if (rst) begin
            trk_data <= {24*PHI_CELLS{1'b0}};
            trk_valid <= 1'b0;
            halo_w_missing <= 1'b0;
            halo_e_missing <= 1'b0;
            latency_last <= 9'd0;
            latency_max <= 9'd0;
        end else begin
            trk_valid <= finish;
            halo_w_missing <= finish & ~west_present;
            halo_e_missing <= finish & ~east_present;
            if (finish) begin
                trk_data <= tracks & keep;
                latency_last <= latency;
                if (latency > latency_max)
                    latency_max <= latency;
            end
        end
    end

endmodule
