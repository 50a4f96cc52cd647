// Ring registers of the core: control, status, dictionary port and counters
//
// Each ring access arrives as a one-cycle request and is decided in that
// cycle. Register reads and writes, refusals and unknown addresses answer at
// once, while an accepted dictionary access goes to the sweep controller and
// answers when the SRAM takes the write or when the read word comes back.

module register_block (
    input             clk,
    input             rst,

    // access from the core side of the ring handshake
    input             access_valid,
    input      [7:0]  access_address,
    input             access_write,
    input      [11:0] access_data,
    output            response_ready,
    output            response_error,
    output     [63:0] response_data,

    // control, run as it will be in the next cycle
    output            run_next,
    output reg [1:0]  halo_window,

    // dictionary port
    output            dict_go,
    output            dict_write,
    output reg [3:0]  dict_sram,
    output reg [7:0]  dict_address,
    output            clear_start,
    input             dict_write_done,
    input             dict_read_valid,
    input      [63:0] dict_read_data,

    // status
    input             sweep_running,
    input             clear_busy,
    input      [1:0]  buffer_held,
    input             discarding,
    input             beat_pending,
    input             sweep_request,
    input             units_busy,

    // events
    input             event_sent,
    input             framing_error,
    input             halo_w_missing,
    input             halo_e_missing,
    input      [8:0]  latency_last,
    input      [8:0]  latency_max
);

    localparam [7:0] CONTROL = 8'h00;
    localparam [7:0] STATUS = 8'h01;
    localparam [7:0] HALO_WINDOW = 8'h02;
    localparam [7:0] DICT_ADDRESS = 8'h04;
    localparam [7:0] DICT_WORD = 8'h06;
    localparam [7:0] EVENT_COUNT = 8'h10;
    localparam [7:0] FRAMING_ERRORS = 8'h12;
    localparam [7:0] REFUSED = 8'h14;
    localparam [7:0] HALO_W_MISSING = 8'h16;
    localparam [7:0] HALO_E_MISSING = 8'h18;
    localparam [7:0] LATENCY_LAST = 8'h1A;
    localparam [7:0] LATENCY_MAX = 8'h1B;

    reg         run;
    reg         idle;

    wire        request;
    wire        read;
    wire        write;
    wire [11:0] write_data;
    wire        counter_space;
    wire [2:0]  counter_index;
    wire [4:0]  counter_capture;
    wire [4:0]  counter_increment;
    wire [79:0] counter_low;
    wire [79:0] counter_high_captured;

    wire        control_refused;
    wire        dict_allowed;
    wire        dict_refused;
    wire        refused;
    wire        known;
    wire        control_accepted;
    reg  [15:0] read_value;

    // access decode
    assign request = access_valid & ~rst;
    assign read = request & ~access_write;
    assign write = request & access_write;
    assign write_data = access_data;

    assign counter_space = (access_address[7:4] == 4'h1) & (access_address[3:1] <= 3'd4);
    assign counter_index = access_address[3:1];

    // refusals
    // A write that sets clear together with run is refused as well, since the clear needs run low.
    assign control_refused = (clear_busy & (write_data[0] | write_data[1])) | (write_data[1] & (run | write_data[0] | ~idle));
    assign dict_allowed = ~run & idle & ~clear_busy & (dict_sram < 4'd12);
    assign dict_refused = request & (access_address == DICT_WORD) & ~dict_allowed;
    assign refused = (write & (access_address == CONTROL) & control_refused) | dict_refused;

    assign control_accepted = write & (access_address == CONTROL) & ~control_refused;
    assign dict_go = request & (access_address == DICT_WORD) & dict_allowed;
    assign dict_write = access_write;
    assign clear_start = control_accepted & write_data[1];
    assign run_next = ~rst & (control_accepted ? write_data[0] : run);

    // known addresses for the access direction
    assign known = access_write ? ((access_address == CONTROL) | (access_address == HALO_WINDOW) | (access_address == DICT_ADDRESS) | (access_address == DICT_WORD))
                                : ((access_address <= HALO_WINDOW) | (access_address == DICT_ADDRESS) | (access_address == DICT_WORD) | counter_space | (access_address == LATENCY_LAST) | (access_address == LATENCY_MAX));

    // control registers
    always @(posedge clk) begin
        if (rst) begin
            run <= 1'b0;
            halo_window <= 2'd1;
        end else begin
            if (control_accepted)
                run <= write_data[0];
            if (write & (access_address == HALO_WINDOW))
                halo_window <= write_data[1:0];
        end
    end

    // dictionary address, stepped by every accepted word access
    always @(posedge clk) begin
        if (rst) begin
            dict_sram <= 4'd0;
            dict_address <= 8'd0;
        end else if (write & (access_address == DICT_ADDRESS)) begin
            dict_sram <= write_data[11:8];
            dict_address <= write_data[7:0];
        end else if (dict_go) begin
            {dict_sram, dict_address} <= {dict_sram, dict_address} + 12'd1;
        end
    end

    // idle status
    always @(posedge clk) begin
        if (rst)
            idle <= 1'b0;
        else
            idle <= ~sweep_running & ~buffer_held[0] & ~buffer_held[1] & ~beat_pending & ~sweep_request & ~units_busy;
    end

    // counters
    assign counter_increment[0] = event_sent;
    assign counter_increment[1] = framing_error;
    assign counter_increment[2] = refused;
    assign counter_increment[3] = halo_w_missing;
    assign counter_increment[4] = halo_e_missing;

    genvar k;
    generate
        for (k = 0; k < 5; k = k + 1) begin : g_counter
            assign counter_capture[k] = read & counter_space & (counter_index == k) & ~access_address[0];

            wide_counter u_counter (
                .clk(clk),
                .rst(rst),
                .increment(counter_increment[k]),
                .capture(counter_capture[k]),
                .low(counter_low[16 * k +: 16]),
                .high_captured(counter_high_captured[16 * k +: 16])
            );
        end
    endgenerate

    // read values
    always @(*) begin
        case (access_address)
            CONTROL:
                read_value = {15'd0, run};
            STATUS:
                read_value = {10'd0, idle, discarding, buffer_held, clear_busy, sweep_running};
            HALO_WINDOW:
                read_value = {14'd0, halo_window};
            DICT_ADDRESS:
                read_value = {4'd0, dict_sram, dict_address};
            EVENT_COUNT:
                read_value = counter_low[15:0];
            EVENT_COUNT + 8'd1:
                read_value = counter_high_captured[15:0];
            FRAMING_ERRORS:
                read_value = counter_low[31:16];
            FRAMING_ERRORS + 8'd1:
                read_value = counter_high_captured[31:16];
            REFUSED:
                read_value = counter_low[47:32];
            REFUSED + 8'd1:
                read_value = counter_high_captured[47:32];
            HALO_W_MISSING:
                read_value = counter_low[63:48];
            HALO_W_MISSING + 8'd1:
                read_value = counter_high_captured[63:48];
            HALO_E_MISSING:
                read_value = counter_low[79:64];
            HALO_E_MISSING + 8'd1:
                read_value = counter_high_captured[79:64];
            LATENCY_LAST:
                read_value = {7'd0, latency_last};
            LATENCY_MAX:
                read_value = {7'd0, latency_max};
            default:
                read_value = 16'd0;
        endcase
    end

    // response, at once or when the dictionary answers
    assign response_ready = (request & ~dict_go) | dict_write_done | (dict_read_valid & ~rst);
    assign response_error = ~dict_write_done & ~dict_read_valid & (~known | refused);
    assign response_data = dict_read_valid ? dict_read_data : ((dict_write_done | ~known | refused | access_write) ? 64'd0 : {48'd0, read_value});

endmodule
