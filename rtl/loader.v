// Pixel loader: framing, admission and the two pixel buffers
//
// Beats are framed where pix_valid and pix_ready meet, so the beat counter
// and the buffer flags already count the beat taken at an edge, and the
// admission register can drop pix_ready right after an event's last beat.
// The pixel port register writes each good beat into its buffer one cycle
// later, which lets the registered valid wake the buffer's clock gate.
// Events fill buffers A and B in turn, and a buffer is held until the
// farthest matcher of each direction has released its window.

module loader #(
    parameter PHI_CELLS = 8
) (
    input                              clk,
    input                              clk_buffer_a,
    input                              clk_buffer_b,
    input                              rst,
    input                              rst_port,

    // pixel port
    input      [255:0]                 pix_data,
    input                              pix_valid,
    input                              pix_last,
    output                             pix_ready,

    // control and sweep state
    input                              run_next,
    input                              sweep_running,
    input      [7:0]                   sweep_address,

    // window release from the farthest matchers
    input                              release_west,
    input                              release_west_tag,
    input                              release_east,
    input                              release_east_tag,

    // buffers
    output reg [(PHI_CELLS+2)*64-1:0]  buffer_a,
    output reg [(PHI_CELLS+2)*64-1:0]  buffer_b,
    output                             gate_enable_a,
    output                             gate_enable_b,

    // event taken one cycle after its last beat, and its sweep one cycle later
    output reg                         event_taken,
    output reg                         event_taken_tag,
    output reg                         sweep_start,
    output reg                         sweep_start_tag,
    output reg                         framing_error,

    // status, with a full buffer whose sweep has not started
    output reg [1:0]                   buffer_held,
    output reg                         discarding,
    output                             beat_pending,
    output reg                         sweep_request
);

    localparam BITS = (PHI_CELLS + 2) * 64;
    localparam PINS = (BITS + 2) / 3;
    // address 249 in the ending cycle is 250 in the next
    localparam [7:0] ADMIT_ADDRESS = 8'd249;

    reg              ready;
    reg  [1:0]       position;
    reg              load_buffer;
    reg              start_waiting;
    reg              waiting_tag;

    reg  [PINS-1:0]  port_data;
    reg              port_write;
    reg              port_buffer;
    reg  [1:0]       port_position;

    wire             take;
    wire             at_third;
    wire             complete;
    wire             early_last;
    wire             missing_last;
    wire             discard_end;
    wire             advance;
    wire [1:0]       position_next;
    wire             discarding_next;
    wire [1:0]       held_next;
    wire             late_address;
    wire             admit;
    wire             ready_hold;
    wire             ready_last;
    wire             ready_more;
    wire             good_beat;
    wire             start_due;
    wire             start_clear;

    wire [1:0]       release_now;
    wire [2:0]       port_slot;
    wire [BITS-1:0]  beat_bits;
    wire [BITS-1:0]  slot_mask;

    // handshake at the pins
    assign pix_ready = ready & ~rst_port;
    assign take = pix_valid & pix_ready;

    // framing
    assign at_third = (position == 2'd2);
    assign complete = take & ~discarding & at_third & pix_last;
    assign early_last = take & ~discarding & ~at_third & pix_last;
    assign missing_last = take & ~discarding & at_third & ~pix_last;
    assign discard_end = take & discarding & pix_last;
    assign advance = take & ~discarding & ~at_third & ~pix_last;
    assign good_beat = advance | complete;

    assign position_next = advance ? position + 2'd1 : ((complete | early_last | missing_last) ? 2'd0 : position);
    assign discarding_next = missing_last | (discarding & ~discard_end);

    always @(posedge clk) begin
        if (rst) begin
            position <= 2'd0;
            discarding <= 1'b0;
        end else begin
            position <= position_next;
            discarding <= discarding_next;
        end
    end

    always @(posedge clk) begin
        if (rst)
            framing_error <= 1'b0;
        else
            framing_error <= early_last | missing_last;
    end

    // buffer flags
    // The two farthest lane groups sit behind the same number of mask stages,
    // so both release an event's window in the same cycle.
    assign release_now[0] = release_west & release_east & ~release_west_tag & ~release_east_tag;
    assign release_now[1] = release_west & release_east & release_west_tag & release_east_tag;

    assign held_next[0] = (buffer_held[0] & ~release_now[0]) | (complete & ~load_buffer);
    assign held_next[1] = (buffer_held[1] & ~release_now[1]) | (complete & load_buffer);

    always @(posedge clk) begin
        if (rst) begin
            buffer_held <= 2'b00;
            load_buffer <= 1'b0;
        end else begin
            buffer_held <= held_next;
            if (complete)
                load_buffer <= ~load_buffer;
        end
    end

    // event taken, and its sweep
    // The sweep's address 0 follows three cycles after the last beat, whatever
    // the pipeline holds. Only a source that answers pix_ready in the cycle it
    // rises can end an event before address 253, and its sweep then waits for
    // address 255 of the running one instead of cutting it short.
    assign start_due = event_taken | start_waiting;
    assign start_clear = ~sweep_running | (sweep_address >= 8'd254);

    always @(posedge clk) begin
        if (rst) begin
            event_taken <= 1'b0;
            event_taken_tag <= 1'b0;
            start_waiting <= 1'b0;
            waiting_tag <= 1'b0;
            sweep_start <= 1'b0;
            sweep_start_tag <= 1'b0;
            sweep_request <= 1'b0;
        end else begin
            event_taken <= complete;
            event_taken_tag <= load_buffer;
            start_waiting <= start_due & ~start_clear;
            if (event_taken)
                waiting_tag <= event_taken_tag;
            sweep_start <= start_due & start_clear;
            sweep_start_tag <= event_taken ? event_taken_tag : waiting_tag;
            sweep_request <= complete | (sweep_request & ~sweep_start);
        end
    end

    assign beat_pending = (position != 2'd0);

    // admission, from the state that this edge leaves behind
    // Each case of the pins is worked out from registers alone, so that
    // pix_valid and pix_last only drive the last select. A sweep that starts
    // at this edge runs from address 0 in the next cycle.
    assign late_address = (sweep_address >= ADMIT_ADDRESS);
    assign admit = ~(buffer_held[load_buffer] & ~release_now[load_buffer]) & ~sweep_request & ~sweep_start & (~sweep_running | late_address);

    assign ready_hold = (position != 2'd0) | (run_next & (discarding | admit));
    assign ready_last = run_next & admit & (discarding | ~at_third);
    assign ready_more = (~discarding & ~at_third) | run_next;

    always @(posedge clk) begin
        if (rst)
            ready <= 1'b0;
        else if (take)
            ready <= pix_last ? ready_last : ready_more;
        else
            ready <= ready_hold;
    end

    // pixel port register
    always @(posedge clk) begin
        if (rst) begin
            port_data <= {PINS{1'b0}};
            port_write <= 1'b0;
            port_buffer <= 1'b0;
            port_position <= 2'd0;
        end else begin
            port_write <= good_beat;
            port_buffer <= load_buffer;
            port_position <= position;
            if (pix_valid)
                port_data <= pix_data[PINS-1:0];
        end
    end

    // buffer write, beat k pin j is event bit 3j + k
    assign port_slot[0] = (port_position == 2'd0);
    assign port_slot[1] = (port_position == 2'd1);
    assign port_slot[2] = (port_position == 2'd2);

    genvar i;
    generate
        for (i = 0; i < BITS; i = i + 1) begin : g_bit
            assign beat_bits[i] = port_data[i / 3];
            assign slot_mask[i] = port_slot[i % 3];
        end
    endgenerate

    assign gate_enable_a = port_write & ~port_buffer;
    assign gate_enable_b = port_write & port_buffer;

    always @(posedge clk_buffer_a) begin
        if (rst)
            buffer_a <= {BITS{1'b0}};
        else if (gate_enable_a)
            buffer_a <= (buffer_a & ~slot_mask) | (beat_bits & slot_mask);
    end

    always @(posedge clk_buffer_b) begin
        if (rst)
            buffer_b <= {BITS{1'b0}};
        else if (gate_enable_b)
            buffer_b <= (buffer_b & ~slot_mask) | (beat_bits & slot_mask);
    end

endmodule
