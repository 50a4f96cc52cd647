// Dictionary bank: six SRAMs, their read register and the access path
//
// A sweep reads one address from all six SRAMs, and the read register
// presents their twelve masks as a group two cycles after the sweep inputs.
// A dictionary access writes one SRAM, or all six with zeros for the clear,
// or reads one word, which comes back through the read register two cycles
// later. No SRAM is enabled while rst is high, so a request that meets the
// reset is never performed.

module dictionary_bank (
    input              clk,
    input              clk_gated,
    input              rst,
    input              sweep_valid,
    input              sweep_tag,
    input              sweep_last,
    input      [7:0]   sweep_address,
    input              access_valid,
    input              access_write,
    input              access_all,
    input      [2:0]   access_sram,
    input      [7:0]   access_address,
    input      [63:0]  access_write_data,
    output reg         group_valid,
    output reg         group_tag,
    output reg         group_last,
    output reg [7:0]   group_address,
    output reg [383:0] group_masks,
    output reg         readback_valid,
    output reg [63:0]  readback_data,
    output             gate_enable
);

    wire [7:0]   sram_address;
    wire [63:0]  write_data;
    wire [5:0]   sram_enable;
    wire [5:0]   sram_write;
    wire [383:0] read_data;

    reg          read_valid;
    reg          read_tag;
    reg          read_last;
    reg  [7:0]   read_address;
    reg          read_pending;
    reg  [2:0]   read_sram;
    reg  [2:0]   readback_sram;

    // SRAM inputs
    assign sram_address = sweep_valid ? sweep_address : access_address;
    assign write_data = access_all ? 64'd0 : access_write_data;

    genvar r;
    generate
        for (r = 0; r < 6; r = r + 1) begin : g_select
            localparam [2:0] INDEX = r;
            wire selected = access_valid & (access_all | (access_sram == INDEX));
            assign sram_enable[r] = ~rst & (sweep_valid | selected);
            assign sram_write[r] = selected & access_write;
        end
    endgenerate

    // SRAMs
    dictionary_sram u_sram_0 (
        .clk(clk_gated),
        .enable(sram_enable[0]),
        .write(sram_write[0]),
        .address(sram_address),
        .write_data(write_data),
        .read_data(read_data[63:0])
    );

    dictionary_sram u_sram_1 (
        .clk(clk_gated),
        .enable(sram_enable[1]),
        .write(sram_write[1]),
        .address(sram_address),
        .write_data(write_data),
        .read_data(read_data[127:64])
    );

    dictionary_sram u_sram_2 (
        .clk(clk_gated),
        .enable(sram_enable[2]),
        .write(sram_write[2]),
        .address(sram_address),
        .write_data(write_data),
        .read_data(read_data[191:128])
    );

    dictionary_sram u_sram_3 (
        .clk(clk_gated),
        .enable(sram_enable[3]),
        .write(sram_write[3]),
        .address(sram_address),
        .write_data(write_data),
        .read_data(read_data[255:192])
    );

    dictionary_sram u_sram_4 (
        .clk(clk_gated),
        .enable(sram_enable[4]),
        .write(sram_write[4]),
        .address(sram_address),
        .write_data(write_data),
        .read_data(read_data[319:256])
    );

    dictionary_sram u_sram_5 (
        .clk(clk_gated),
        .enable(sram_enable[5]),
        .write(sram_write[5]),
        .address(sram_address),
        .write_data(write_data),
        .read_data(read_data[383:320])
    );

    // control through the SRAM cycle and the read register
    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            read_tag <= 1'b0;
            read_last <= 1'b0;
            read_pending <= 1'b0;
            read_sram <= 3'd0;
            group_valid <= 1'b0;
            group_tag <= 1'b0;
            group_last <= 1'b0;
            readback_valid <= 1'b0;
            readback_sram <= 3'd0;
        end else begin
            read_valid <= sweep_valid;
            read_tag <= sweep_tag;
            read_last <= sweep_last;
            read_pending <= access_valid & ~access_write;
            read_sram <= access_sram;
            group_valid <= read_valid;
            group_tag <= read_tag;
            group_last <= read_last;
            readback_valid <= read_pending;
            readback_sram <= read_sram;
        end
    end

    // addresses and read register, lane 2r + h from SRAM r, half h
    always @(posedge clk_gated) begin
        if (rst) begin
            read_address <= 8'd0;
            group_address <= 8'd0;
            group_masks <= 384'd0;
        end else begin
            read_address <= sweep_address;
            group_address <= read_address;
            group_masks <= read_data;
        end
    end

    // read-back word
    always @(*) begin
        case (readback_sram)
            3'd0: readback_data = group_masks[63:0];
            3'd1: readback_data = group_masks[127:64];
            3'd2: readback_data = group_masks[191:128];
            3'd3: readback_data = group_masks[255:192];
            3'd4: readback_data = group_masks[319:256];
            default: readback_data = group_masks[383:320];
        endcase
    end

    assign gate_enable = sweep_valid | access_valid | read_valid | read_pending | group_valid | readback_valid;

endmodule
