// One register stage of the mask pipeline, at the boundary of two matcher columns

module mask_stage (
    input              clk,
    input              clk_gated,
    input              rst,
    input              in_valid,
    input              in_tag,
    input              in_last,
    input      [7:0]   in_address,
    input      [383:0] in_masks,
    output reg         out_valid,
    output reg         out_tag,
    output reg [1:0]   out_select_tag,
    output reg         out_last,
    output reg [7:0]   out_address,
    output reg [383:0] out_masks,
    output             gate_enable
);

    // control, on the free-running clock
    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_tag <= 1'b0;
            out_last <= 1'b0;
        end else begin
            out_valid <= in_valid;
            out_tag <= in_tag;
            out_last <= in_last;
        end
    end

    // The tag picks buffer A or B for 192 window bits in each matcher it
    // feeds, so each of the two matchers gets its own copy of the register
    // and the next stage keeps out_tag.
    always @(posedge clk) begin
        if (rst)
            out_select_tag <= 2'b00;
        else
            out_select_tag <= {in_tag, in_tag};
    end

    // address and masks, on the gated clock
    always @(posedge clk_gated) begin
        if (rst) begin
            out_address <= 8'd0;
            out_masks <= 384'd0;
        end else begin
            out_address <= in_address;
            out_masks <= in_masks;
        end
    end

    assign gate_enable = in_valid | out_valid;

endmodule
