// Sweep controller: address counter and the dictionary access port of both banks
//
// A sweep reads addresses 0 to 255 from both banks, one a cycle, tagged with
// the pixel buffer that it serves. The loader starts it three cycles after
// the event's last beat, which admission places after address 255 of any
// running sweep. Between sweeps the same bank inputs carry single dictionary
// writes and reads, and the clear, which writes zeros to all six SRAMs of
// each bank at one address a cycle.

module sweep_controller (
    input             clk,
    input             rst,

    // sweep start from the loader
    input             sweep_start,
    input             sweep_start_tag,

    // sweep inputs of both banks
    output reg        sweep_valid,
    output reg        sweep_tag,
    output reg        sweep_last,
    output reg [7:0]  sweep_address,

    // committed dictionary access and clear from the register block
    input             dict_go,
    input             dict_write,
    input      [3:0]  dict_sram,
    input      [7:0]  dict_address,
    input      [63:0] dict_data,
    input             clear_start,
    output reg        clear_busy,

    // access inputs of the banks
    output            access_valid_west,
    output            access_valid_east,
    output            access_write,
    output            access_all,
    output     [2:0]  access_sram,
    output     [7:0]  access_address,
    output     [63:0] access_write_data,

    // read-back
    input             readback_valid_west,
    input      [63:0] readback_data_west,
    input             readback_valid_east,
    input      [63:0] readback_data_east,
    output            dict_write_done,
    output            dict_read_valid,
    output     [63:0] dict_read_data
);

    reg        single_valid;
    reg        single_east;
    reg        single_write;
    reg  [2:0] single_sram;
    reg  [7:0] single_address;
    reg  [7:0] clear_address;

    wire       dict_east;

    // sweep address counter
    always @(posedge clk) begin
        if (rst) begin
            sweep_valid <= 1'b0;
            sweep_tag <= 1'b0;
            sweep_last <= 1'b0;
            sweep_address <= 8'd0;
        end else if (sweep_start) begin
            sweep_valid <= 1'b1;
            sweep_tag <= sweep_start_tag;
            sweep_last <= 1'b0;
            sweep_address <= 8'd0;
        end else if (sweep_valid) begin
            sweep_valid <= ~sweep_last;
            sweep_last <= (sweep_address == 8'd254);
            sweep_address <= sweep_address + 8'd1;
        end
    end

    // single word access, one cycle after the register block commits it
    assign dict_east = (dict_sram >= 4'd6);

    always @(posedge clk) begin
        if (rst) begin
            single_valid <= 1'b0;
            single_east <= 1'b0;
            single_write <= 1'b0;
            single_sram <= 3'd0;
            single_address <= 8'd0;
        end else begin
            single_valid <= dict_go;
            if (dict_go) begin
                single_east <= dict_east;
                single_write <= dict_write;
                single_sram <= dict_east ? dict_sram[2:0] - 3'd6 : dict_sram[2:0];
                single_address <= dict_address;
            end
        end
    end

    // clear, one address a cycle
    always @(posedge clk) begin
        if (rst) begin
            clear_busy <= 1'b0;
            clear_address <= 8'd0;
        end else if (clear_start) begin
            clear_busy <= 1'b1;
            clear_address <= 8'd0;
        end else if (clear_busy) begin
            clear_busy <= (clear_address != 8'd255);
            clear_address <= clear_address + 8'd1;
        end
    end

    // bank access inputs
    assign access_valid_west = clear_busy | (single_valid & ~single_east);
    assign access_valid_east = clear_busy | (single_valid & single_east);
    assign access_write = clear_busy | single_write;
    assign access_all = clear_busy;
    assign access_sram = single_sram;
    assign access_address = clear_busy ? clear_address : single_address;
    // The bank writes zeros for the clear by itself.
    assign access_write_data = dict_data;

    // The SRAM takes the write at the end of this cycle unless rst is high, and the acknowledge rises with it.
    assign dict_write_done = single_valid & single_write & ~rst;

    assign dict_read_valid = readback_valid_west | readback_valid_east;
    assign dict_read_data = readback_valid_east ? readback_data_east : readback_data_west;

endmodule
