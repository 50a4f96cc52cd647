`timescale 1ns/1ps
// Activity of fornax_lnk, or of fornax_lnk8 with FORNAX_LNK8, for the idle power check: a full-load
// window or an idle window

module idle_tb;

`ifdef FORNAX_LNK8
    localparam CELLS = 8;
    localparam CASES = "tests/cases/eight_cells/workload";
`else
    localparam CELLS = 6;
    localparam CASES = "tests/cases/workload";
`endif
    localparam EVENT_BITS = (CELLS + 2) * 64;
    localparam DICT_WORDS = 3072;
    localparam MAX_EVENTS = 256;
    localparam CORE_HALF_NS = 0.49;
    localparam RING_HALF_NS = 5.0;
    localparam LATENCY_LIMIT = 280;
    localparam EVENT_PERIOD = 256;

    // register map
    localparam [7:0] CONTROL = 8'h00;
    localparam [7:0] STATUS = 8'h01;
    localparam [7:0] DICT_ADDRESS = 8'h04;
    localparam [7:0] DICT_WORD = 8'h06;

    // clocks

    reg  clk_core = 1'b0;
    reg  clk_ring = 1'b0;
    real core_half_ns;

    // The core runs at the ring's 100 MHz while the dictionary loads, to
    // shorten the run, and at its own 0.98 ns in the measured windows, or at
    // the period that +run_core_half_ns gives for another grade.
    initial begin
        if (!$value$plusargs("load_core_half_ns=%f", core_half_ns))
            core_half_ns = 5.0;
        forever #(core_half_ns) clk_core = ~clk_core;
    end

    initial begin
        #0.37;
        forever #(RING_HALF_NS) clk_ring = ~clk_ring;
    end

    // design

    reg                 rst_core_n = 1'b0;
    reg                 rst_ring_n = 1'b0;
    reg  [255:0]        pix_data = 256'd0;
    reg                 pix_valid = 1'b0;
    reg                 pix_last = 1'b0;
    wire                pix_ready;
    wire [24*CELLS-1:0] trk_data;
    wire                trk_valid;
    wire [23:0]         halo_w_out_data;
    wire                halo_w_out_valid;
    wire [23:0]         halo_e_out_data;
    wire                halo_e_out_valid;
    reg  [15:0]         ring_in_data = 16'd0;
    reg                 ring_in_valid = 1'b0;
    wire [15:0]         ring_out_data;
    wire                ring_out_valid;

    // The slice is its own neighbour on both sides, so every halo strobe
    // arrives in its window with a real track.
`ifdef FORNAX_LNK8
    fornax_lnk8 dut (
`else
    fornax_lnk dut (
`endif
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .pix_data(pix_data),
        .pix_valid(pix_valid),
        .pix_last(pix_last),
        .pix_ready(pix_ready),
        .trk_data(trk_data),
        .trk_valid(trk_valid),
        .halo_w_out_data(halo_w_out_data),
        .halo_w_out_valid(halo_w_out_valid),
        .halo_e_out_data(halo_e_out_data),
        .halo_e_out_valid(halo_e_out_valid),
        .halo_w_in_data(halo_e_out_data),
        .halo_w_in_valid(halo_e_out_valid),
        .halo_e_in_data(halo_w_out_data),
        .halo_e_in_valid(halo_w_out_valid),
        .clk_ring(clk_ring),
        .rst_ring_n(rst_ring_n),
        .ring_in_data(ring_in_data),
        .ring_in_valid(ring_in_valid),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid),
        .scan_en(1'b0),
        .scan_in(16'd0)
    );

    // run settings

    reg [8*256:1] cases;
    reg [8*256:1] vcd_file;
    reg [8*16:1]  window;
    integer       dict_words;
    integer       full_events;
    integer       idle_cycles;
    integer       errors = 0;

    reg [75:0]           dict_line [0:DICT_WORDS-1];
    reg [EVENT_BITS-1:0] event_bits [0:MAX_EVENTS-1];
    reg [31:0]           meta [0:1];
    integer              event_count;

    initial begin
        if (!$value$plusargs("cases=%s", cases))
            cases = CASES;
        if (!$value$plusargs("vcd=%s", vcd_file))
            vcd_file = "activity.vcd";
        if (!$value$plusargs("window=%s", window))
            window = "idle";
        if (!$value$plusargs("dict_words=%d", dict_words))
            dict_words = DICT_WORDS;
        if (!$value$plusargs("full_events=%d", full_events))
            full_events = 8;
        if (!$value$plusargs("idle_cycles=%d", idle_cycles))
            idle_cycles = 10000;
    end

    // core cycle count, and the strobes seen
    integer cycle = 0;
    integer tracks_seen = 0;
    integer unknown_tracks = 0;

    // Outputs are read at falling edges, where they are settled.
    always @(negedge clk_core) begin
        cycle <= cycle + 1;
        if (trk_valid === 1'b1) begin
            tracks_seen <= tracks_seen + 1;
            if (^trk_data === 1'bx)
                unknown_tracks <= unknown_tracks + 1;
        end
    end

    // ring words out of the node, five to a packet
    reg  [15:0] reply_header;
    reg  [63:0] reply_data;
    integer     reply_words = 0;
    reg         reply_ready = 1'b0;

    always @(negedge clk_ring) begin
        if (ring_out_valid === 1'b1) begin
            if (reply_words == 0)
                reply_header <= ring_out_data;
            else
                reply_data[16 * (reply_words - 1) +: 16] <= ring_out_data;
            if (reply_words == 4) begin
                reply_words <= 0;
                reply_ready <= 1'b1;
            end else begin
                reply_words <= reply_words + 1;
            end
        end else begin
            reply_words <= 0;
        end
    end

    // one register access at hop 0, waiting for its response
    task ring_access;
        input        write;
        input [7:0]  address;
        input [63:0] data;
        output       refused;
        output [63:0] read_data;
        integer word;
        integer wait_cycles;
        begin
            reply_ready = 1'b0;
            @(negedge clk_ring);
            for (word = 0; word < 5; word = word + 1) begin
                ring_in_valid = 1'b1;
                ring_in_data = (word == 0) ? {3'b000, write, 1'b0, 4'd0, address} : data[16 * (word - 1) +: 16];
                @(negedge clk_ring);
            end
            ring_in_valid = 1'b0;
            ring_in_data = 16'd0;
            wait_cycles = 0;
            while (!reply_ready && wait_cycles < 200) begin
                @(negedge clk_ring);
                wait_cycles = wait_cycles + 1;
            end
            refused = 1'b1;
            read_data = 64'd0;
            if (!reply_ready) begin
                $display("ERROR %0.1f ns: no response to the access of 0x%02h", $realtime, address);
                errors = errors + 1;
            end else begin
                refused = reply_header[12];
                read_data = reply_data;
                if (reply_header[15] !== 1'b1) begin
                    $display("ERROR %0.1f ns: header %h came back to an access of 0x%02h", $realtime,
                             reply_header, address);
                    errors = errors + 1;
                end
            end
        end
    endtask

    task write_register;
        input [7:0]  address;
        input [63:0] data;
        reg          refused;
        reg   [63:0] read_data;
        begin
            ring_access(1'b1, address, data, refused, read_data);
            if (refused !== 1'b0) begin
                $display("ERROR %0.1f ns: write of 0x%02h refused", $realtime, address);
                errors = errors + 1;
            end
        end
    endtask

    task read_register;
        input  [7:0]  address;
        output [15:0] value;
        reg           refused;
        reg    [63:0] read_data;
        begin
            ring_access(1'b0, address, 64'd0, refused, read_data);
            value = read_data[15:0];
            if (refused !== 1'b0) begin
                $display("ERROR %0.1f ns: read of 0x%02h refused", $realtime, address);
                errors = errors + 1;
            end
        end
    endtask

    // pixel source: three beats an event, bit i in beat i mod 3 on pin i / 3
    integer events_sent = 0;
    reg     source_on = 1'b0;

    function [255:0] beat_of;
        input [EVENT_BITS-1:0] bits;
        input integer          beat;
        integer pin;
        begin
            beat_of = 256'd0;
            for (pin = 0; 3 * pin + beat < EVENT_BITS; pin = pin + 1)
                beat_of[pin] = bits[3 * pin + beat];
        end
    endfunction

    // A beat is taken at the rising edge after a falling edge that finds
    // pix_ready high, because pix_ready is a register.
    integer beat;
    initial begin
        beat = 0;
        forever begin
            @(negedge clk_core);
            if (source_on && (beat != 0 || events_sent < event_count)) begin
                pix_valid = 1'b1;
                pix_last = (beat == 2);
                pix_data = beat_of(event_bits[events_sent % event_count], beat);
                if (pix_ready === 1'b1) begin
                    if (beat == 2) begin
                        beat = 0;
                        events_sent = events_sent + 1;
                    end else begin
                        beat = beat + 1;
                    end
                end
            end else begin
                pix_valid = 1'b0;
                pix_last = 1'b0;
            end
        end
    end

    // run
    integer      line;
    integer      pointer;
    integer      polls;
    integer      window_start;
    integer      tracks_before;
    reg   [15:0] status;

    initial begin
        #1;
        meta[0] = 0;
        meta[1] = 0;
        $readmemh({cases, "/meta.hex"}, meta);
        event_count = meta[1];
        if (meta[0] < dict_words || meta[0] > DICT_WORDS || event_count < 1 || event_count > MAX_EVENTS) begin
            $display("IDLE_TB FAIL: %0s/meta.hex gives %0d words and %0d events", cases, meta[0], event_count);
            $finish;
        end
        $readmemh({cases, "/dictionary.hex"}, dict_line, 0, dict_words - 1);
        $readmemh({cases, "/events.hex"}, event_bits, 0, event_count - 1);
        if (^dict_line[dict_words - 1] === 1'bx || ^event_bits[event_count - 1] === 1'bx) begin
            $display("IDLE_TB FAIL: case files in %0s are shorter than meta.hex says", cases);
            $finish;
        end

        // both resets, with the clocks running
        #100;
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        repeat (4) @(posedge clk_ring);

        // clear, then the dictionary word by word
        write_register(CONTROL, 64'h2);
        polls = 0;
        status = 16'h2;
        while (status[1] !== 1'b0 && polls < 100) begin
            read_register(STATUS, status);
            polls = polls + 1;
        end
        pointer = -1;
        for (line = 0; line < dict_words; line = line + 1) begin
            if (dict_line[line][75:64] != pointer)
                write_register(DICT_ADDRESS, {52'd0, dict_line[line][75:64]});
            write_register(DICT_WORD, dict_line[line][63:0]);
            pointer = (dict_line[line][75:64] + 1) % 4096;
        end
        $display("dictionary: %0d of %0d words written over the ring, %0d errors, at %0.1f ns", dict_words,
                 DICT_WORDS, errors, $realtime);

        @(negedge clk_core);
        if (!$value$plusargs("run_core_half_ns=%f", core_half_ns))
            core_half_ns = CORE_HALF_NS;
        $display("window: core clock period %0.4f ns", 2.0 * core_half_ns);
        repeat (8) @(negedge clk_core);

        write_register(CONTROL, 64'h1);

        if (window == "full") begin
            // sustained: events back to back, measured once the pipeline is full
            source_on = 1'b1;
            wait (tracks_seen == 1);
            @(posedge clk_core);
            tracks_before = tracks_seen;
            window_start = cycle;
            $dumpfile(vcd_file);
            $dumpvars(1, dut);
            $display("full-load window from %0.1f ns, %0d events", $realtime, full_events);
            repeat (full_events * EVENT_PERIOD) @(posedge clk_core);
            $display("full-load window to %0.1f ns: %0d tracks in %0d cycles", $realtime,
                     tracks_seen - tracks_before, cycle - window_start);
            if (tracks_seen - tracks_before != full_events) begin
                $display("ERROR: %0d tracks in a window of %0d events", tracks_seen - tracks_before, full_events);
                errors = errors + 1;
            end
        end else begin
            // one event, then nothing
            event_count = 1;
            source_on = 1'b1;
            polls = 0;
            while (tracks_seen == 0 && polls < 4 * LATENCY_LIMIT) begin
                @(posedge clk_core);
                polls = polls + 1;
            end
            if (tracks_seen == 0) begin
                $display("ERROR: no track for the event");
                errors = errors + 1;
            end
            @(posedge clk_core);
            $dumpfile(vcd_file);
            $dumpvars(1, dut);
            $display("idle window from %0.1f ns, %0d cycles", $realtime, idle_cycles);
            repeat (idle_cycles) @(posedge clk_core);
            $display("idle window to %0.1f ns", $realtime);
            if (tracks_seen != 1) begin
                $display("ERROR: %0d tracks for one event", tracks_seen);
                errors = errors + 1;
            end
        end

        if (unknown_tracks != 0) begin
            $display("ERROR: %0d track strobes with unknown data", unknown_tracks);
            errors = errors + 1;
        end
        $dumpflush;
        if (errors == 0)
            $display("IDLE_TB PASS: %0s window", window);
        else
            $display("IDLE_TB FAIL: %0d errors", errors);
        $finish;
    end

    // watchdog, well past a full dictionary load
    initial begin
        #(2000000);
        $display("IDLE_TB FAIL: watchdog at %0.1f ns", $realtime);
        $finish;
    end

endmodule
