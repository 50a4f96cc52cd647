// Two-flop synchronizer for one signal from another clock domain

module sync_2ff (
    input  clk,
    input  d,
    output q
);

    reg stage_1;
    reg stage_2;

    // No reset: both clocks run through either reset, so the chain flushes by itself.
    always @(posedge clk) begin
        stage_1 <= d;
        stage_2 <= stage_1;
    end

    assign q = stage_2;

endmodule
