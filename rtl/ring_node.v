// Configuration ring node, in the ring clock domain
//
// Words pass from ring_in to ring_out through five registers, so a passed
// packet leaves five cycles after it arrives, with its header changed where
// the hop count or the node's state asks for it. A packet for this node is
// taken out of the line instead and handed to the core over a four-phase
// handshake, one at a time, and sent on as a response once the handshake is
// over and the node is empty.

module ring_node (
    input             clk,
    input             rst,

    // ring
    input      [15:0] ring_in_data,
    input             ring_in_valid,
    output reg [15:0] ring_out_data,
    output reg        ring_out_valid,

    // request to the core, held while it is up
    output reg        request,
    output reg [7:0]  request_address,
    output reg        request_write,
    output reg [63:0] request_data,

    // core answer, held while the acknowledge is up
    input             acknowledge,
    input             response_error,
    input      [63:0] response_data
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] RECEIVE = 3'd1;
    localparam [2:0] ASK = 3'd2;
    localparam [2:0] RELEASE = 3'd3;
    localparam [2:0] WAIT_SEND = 3'd4;
    localparam [2:0] SEND = 3'd5;

    wire        acknowledge_sync;

    // word line
    reg  [15:0] line_1_data;
    reg         line_1_valid;
    reg  [15:0] line_2_data;
    reg         line_2_valid;
    reg         line_2_header;
    reg  [15:0] line_3_data;
    reg         line_3_valid;
    reg         line_3_header;
    reg  [15:0] line_4_data;
    reg         line_4_valid;
    reg         line_4_header;
    reg  [2:0]  forward_count;

    // packet framing
    reg         sampled;
    reg         gap_seen;
    reg         settled;
    reg         in_packet;
    reg  [1:0]  word_index;

    // access
    reg  [2:0]  state;
    reg  [15:0] packet_header;
    reg         core_error;
    reg  [1:0]  send_index;

    wire        busy;
    wire        header_now;
    wire        is_request;
    wire        broadcast;
    wire        hop_zero;
    wire        perform;
    wire        set_response;
    wire        set_error;
    wire        decrement;
    wire [15:0] passed_header;
    wire        forward_header;
    wire        node_empty;
    wire        send_go;
    wire        send_cut;
    wire [15:0] response_header;
    reg  [15:0] send_word;

    sync_2ff u_sync_acknowledge (
        .clk(clk),
        .d(acknowledge),
        .q(acknowledge_sync)
    );

    // pin register
    always @(posedge clk) begin
        if (rst) begin
            line_1_data <= 16'd0;
            line_1_valid <= 1'b0;
            sampled <= 1'b0;
        end else begin
            line_1_data <= ring_in_data;
            line_1_valid <= ring_in_valid;
            sampled <= 1'b1;
        end
    end

    // packet framing
    assign header_now = line_1_valid & ~in_packet & gap_seen;

    // The gap is watched at the pins during the reset too, so a packet can start in the first cycle after it.
    always @(posedge clk) begin
        if (rst) begin
            gap_seen <= ~ring_in_valid;
            in_packet <= 1'b0;
            word_index <= 2'd0;
        end else if (header_now) begin
            gap_seen <= 1'b0;
            in_packet <= 1'b1;
            word_index <= 2'd0;
        end else if (in_packet) begin
            gap_seen <= ~line_1_valid;
            in_packet <= line_1_valid & (word_index != 2'd3);
            word_index <= word_index + 2'd1;
        end else begin
            gap_seen <= gap_seen | (sampled & ~line_1_valid);
        end
    end

    // After a ring reset the core may still hold an acknowledge from before it, so the node takes
    // packets at once but raises its next request only once that acknowledge has been seen low.
    always @(posedge clk) begin
        if (rst)
            settled <= ~acknowledge_sync;
        else if (~acknowledge_sync)
            settled <= 1'b1;
    end

    // header decode
    assign busy = (state != IDLE);
    assign is_request = ~line_1_data[15];
    assign broadcast = line_1_data[14];
    assign hop_zero = (line_1_data[11:8] == 4'd0);
    assign perform = is_request & ~busy & ((~broadcast & hop_zero) | (broadcast & line_1_data[13]));

    // a request that is not performed here
    assign set_response = is_request & ~broadcast & hop_zero;
    assign set_error = is_request & (broadcast | hop_zero);
    assign decrement = is_request & ~broadcast & ~hop_zero;
    assign passed_header = {line_1_data[15] | set_response, line_1_data[14:13], line_1_data[12] | set_error, line_1_data[11:8] - {3'd0, decrement}, line_1_data[7:0]};

    // word line
    always @(posedge clk) begin
        if (rst) begin
            line_2_data <= 16'd0;
            line_2_valid <= 1'b0;
            line_2_header <= 1'b0;
            line_3_data <= 16'd0;
            line_3_valid <= 1'b0;
            line_3_header <= 1'b0;
            line_4_data <= 16'd0;
            line_4_valid <= 1'b0;
            line_4_header <= 1'b0;
        end else begin
            line_2_data <= (header_now & ~perform) ? passed_header : line_1_data;
            line_2_valid <= line_1_valid;
            line_2_header <= header_now & ~perform;
            line_3_data <= line_2_data;
            line_3_valid <= line_2_valid;
            line_3_header <= line_2_header;
            line_4_data <= line_3_data;
            line_4_valid <= line_3_valid;
            line_4_header <= line_3_header;
        end
    end

    // A passed header leaves only when all four data words are in or at the pins.
    assign forward_header = line_4_header & line_3_valid & line_2_valid & line_1_valid & ring_in_valid;

    // A response starts only with a gap before it, and is cut short when a
    // word arrives at the pins within its first two cycles, because that word
    // would leave right after it. Every node discards a cut packet, and the
    // response is sent again once the node is empty.
    assign node_empty = ~line_1_valid & ~line_2_valid & ~line_3_valid & ~line_4_valid & ~ring_out_valid;
    assign send_go = (state == WAIT_SEND) & node_empty;
    assign send_cut = (state == SEND) & ~send_index[1] & line_1_valid;

    // access sequence
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            packet_header <= 16'd0;
            core_error <= 1'b0;
            send_index <= 2'd0;
            request <= 1'b0;
            request_address <= 8'd0;
            request_write <= 1'b0;
            request_data <= 64'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (header_now & perform) begin
                        state <= RECEIVE;
                        packet_header <= line_1_data;
                        request_address <= line_1_data[7:0];
                        request_write <= line_1_data[13];
                    end
                end
                RECEIVE: begin
                    if (~line_1_valid) begin
                        state <= IDLE;
                    end else begin
                        request_data <= {line_1_data, request_data[63:16]};
                        if (word_index == 2'd3) begin
                            state <= ASK;
                            request <= settled;
                        end
                    end
                end
                ASK: begin
                    if (~request) begin
                        request <= settled;
                    end else if (acknowledge_sync) begin
                        state <= RELEASE;
                        request <= 1'b0;
                        core_error <= response_error;
                        if (~request_write)
                            request_data <= response_data;
                    end
                end
                RELEASE: begin
                    if (~acknowledge_sync)
                        state <= WAIT_SEND;
                end
                WAIT_SEND: begin
                    if (node_empty) begin
                        state <= SEND;
                        send_index <= 2'd0;
                    end
                end
                default: begin
                    send_index <= send_index + 2'd1;
                    if (send_cut)
                        state <= WAIT_SEND;
                    else if (send_index == 2'd3)
                        state <= IDLE;
                end
            endcase
        end
    end

    // response header: a broadcast write stays a request
    assign response_header = packet_header[14] ? {packet_header[15:13], packet_header[12] | core_error, packet_header[11:0]}
                                               : {1'b1, packet_header[14:13], core_error, packet_header[11:0]};

    always @(*) begin
        case (send_index)
            2'd0:
                send_word = request_data[15:0];
            2'd1:
                send_word = request_data[31:16];
            2'd2:
                send_word = request_data[47:32];
            default:
                send_word = request_data[63:48];
        endcase
    end

    // output register
    always @(posedge clk) begin
        if (rst) begin
            ring_out_data <= 16'd0;
            ring_out_valid <= 1'b0;
            forward_count <= 3'd0;
        end else if (send_go) begin
            ring_out_data <= response_header;
            ring_out_valid <= 1'b1;
        end else if ((state == SEND) & ~send_cut) begin
            ring_out_data <= send_word;
            ring_out_valid <= 1'b1;
        end else if (forward_header) begin
            ring_out_data <= line_4_data;
            ring_out_valid <= 1'b1;
            forward_count <= 3'd4;
        end else if (forward_count != 3'd0) begin
            ring_out_data <= line_4_data;
            ring_out_valid <= 1'b1;
            forward_count <= forward_count - 3'd1;
        end else begin
            ring_out_valid <= 1'b0;
        end
    end

endmodule
