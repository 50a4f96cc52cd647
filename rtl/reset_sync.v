// Reset synchronizer: asserted at once, released on the second clock edge

module reset_sync (
    input  clk,
    input  rst_async_n,
    output rst_sync_n
);

    reg stage_1;
    reg stage_2;

    always @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
        end else begin
            stage_1 <= 1'b1;
            stage_2 <= stage_1;
        end
    end

    assign rst_sync_n = stage_2;

endmodule
