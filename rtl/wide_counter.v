// 32-bit event counter read as two 16-bit halves

module wide_counter (
    input             clk,
    input             rst,
    input             increment,
    input             capture,
    output     [15:0] low,
    output reg [15:0] high_captured
);

    reg [31:0] count;

    always @(posedge clk) begin
        if (rst)
            count <= 32'd0;
        else if (increment)
            count <= count + 32'd1;
    end

    // A low-half read keeps the high half of the same count for the next read.
    always @(posedge clk) begin
        if (rst)
            high_captured <= 16'd0;
        else if (capture)
            high_captured <= count[31:16];
    end

    assign low = count[15:0];

endmodule
