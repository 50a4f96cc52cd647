// Core side of the four-phase ring handshake
//
// The ring node's request is synchronized, and its address and data, held by
// the node while the request is up, are copied once when the request is first
// seen. The acknowledge rises with the response and falls after the request
// does, and both survive a core reset, so an access that was answered before
// the reset is never answered twice. A request that is still up and
// unanswered when the core leaves reset is answered with the error bit and
// not performed.

module core_handshake (
    input             clk,
    input             rst,

    // ring domain, held while the request is up
    input             request,
    input      [7:0]  request_address,
    input             request_write,
    input      [63:0] request_data,

    // to the ring domain, held while the acknowledge is up
    output reg        acknowledge,
    output reg        response_error,
    output reg [63:0] response_data,

    // register block
    output reg        access_valid,
    output reg [7:0]  access_address,
    output reg        access_write,
    output reg [63:0] access_data,
    input             access_ready,
    input             access_error,
    input      [63:0] access_read_data
);

    wire request_sync;
    wire take;
    wire refuse_stale;
    wire finish;

    reg  request_seen;
    reg  stale;

    sync_2ff u_sync_request (
        .clk(clk),
        .d(request),
        .q(request_sync)
    );

    // first sight of a request
    assign take = request_sync & ~request_seen & ~acknowledge & ~rst;
    assign refuse_stale = take & stale;

    always @(posedge clk) begin
        if (rst | ~request_sync)
            request_seen <= 1'b0;
        else if (take)
            request_seen <= 1'b1;
    end

    // A request that is up and unanswered during reset was raised before the release.
    always @(posedge clk) begin
        if (rst)
            stale <= request_sync & ~acknowledge;
        else if (~request_sync)
            stale <= 1'b0;
    end

    // request copy, qualified by the synchronized request
    always @(posedge clk) begin
        if (rst) begin
            access_valid <= 1'b0;
            access_address <= 8'd0;
            access_write <= 1'b0;
            access_data <= 64'd0;
        end else begin
            access_valid <= take & ~stale;
            if (take & ~stale) begin
                access_address <= request_address;
                access_write <= request_write;
                access_data <= request_data;
            end
        end
    end

    // The acknowledge follows the request alone, and the response holds while
    // the acknowledge is up, so both survive a core reset until the request falls.
    assign finish = access_ready | refuse_stale;

    always @(posedge clk) begin
        if (~request_sync)
            acknowledge <= 1'b0;
        else if (finish)
            acknowledge <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst & ~acknowledge) begin
            response_error <= 1'b0;
            response_data <= 64'd0;
        end else if (finish) begin
            response_error <= refuse_stale | access_error;
            response_data <= refuse_stale ? 64'd0 : access_read_data;
        end
    end

endmodule
