`timescale 1ns/1ps
// Buffer status bench: STATUS bits 2 and 3 (buffer A and buffer B hold an event) read over the
// configuration ring while events stream back to back, judged against the interface
// specification (Registers: a buffer counts as holding its event from the last beat until the
// last masks of its sweep have left every select stage; events use buffers A and B in turn,
// starting with A after a core reset). Only the ports are used.
//
// The source follows the specification's rule for a chip (Admission): it offers an event's first
// beat only in a cycle after a cycle with pix_ready high, and holds pix_valid for the other
// beats. Every read's STATUS sample falls between the cycle that put its header on ring_in_data
// and the cycle that saw the response header on ring_out_data. For each buffer a read is judged
// when that whole interval lies
//   - between two cycles after the buffer's last beat and 258 cycles after it (the sweep starts
//     in the third cycle after the last beat and lasts 256 cycles): the bit must be 1;
//   - after the cycle in which trk_valid sent the tracks of the buffer's last event (its masks
//     have then left every select stage), or before its first event: the bit must be 0.
// Reads whose interval touches an edge of these windows are not judged. The bench fails when a
// buffer got fewer than MIN_JUDGED reads of either kind, so that a source or ring too slow to
// reach the windows shows as a failure. It ends with STATUS 0x0020 and EVENT_COUNT after the
// last tracks. Plusargs: +events=N (default 12), +ring_ns=T (default 2.9, a ring faster than
// the specified 10 ns so that several reads fall in each sweep), +period_ns=T (clk_core).

module buffer_status_tb;

`ifdef FORNAX_LNK8
  localparam int CELLS = 8;
`else
  localparam int CELLS = 6;
`endif
  localparam int TRACK_BITS = 24 * CELLS;
  localparam int MAX_EVENTS = 64;
  localparam int MIN_JUDGED = 3;

  localparam logic [7:0] CONTROL     = 8'h00;
  localparam logic [7:0] STATUS      = 8'h01;
  localparam logic [7:0] EVENT_COUNT = 8'h10;

  real core_period = 0.98;
  real ring_period = 2.9;
  int  event_total = 12;
  int  errors      = 0;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    void'($value$plusargs("ring_ns=%f", ring_period));
    #0.31;
    forever #(ring_period / 2.0) clk_ring = ~clk_ring;
  end

  // design

  logic                  rst_core_n = 1'b0;
  logic                  rst_ring_n = 1'b0;
  logic [255:0]          pix_data = '0;
  logic                  pix_valid = 1'b0;
  logic                  pix_last = 1'b0;
  wire                   pix_ready;
  wire  [TRACK_BITS-1:0] trk_data;
  wire                   trk_valid;
  wire  [23:0]           halo_w_out_data;
  wire                   halo_w_out_valid;
  wire  [23:0]           halo_e_out_data;
  wire                   halo_e_out_valid;
  logic [15:0]           ring_in_data = 16'h0;
  logic                  ring_in_valid = 1'b0;
  wire  [15:0]           ring_out_data;
  wire                   ring_out_valid;
  wire  [15:0]           scan_out;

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
    .halo_w_in_data(24'h0),
    .halo_w_in_valid(1'b0),
    .halo_e_in_data(24'h0),
    .halo_e_in_valid(1'b0),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  task automatic fail(input string what);
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, what);
    errors++;
  endtask

  // core cycles, counted at each rising edge; at a falling edge, cycle is the edge just passed

  longint cycle = 0;
  always @(posedge clk_core)
    cycle <= cycle + 1;

  // the pixel source and the record of last beats and tracks

  bit     source_on = 0;
  int     beat = 0;
  int     sent = 0;
  int     tracks = 0;
  longint last_beat [0:MAX_EVENTS-1];
  longint track_sent [0:MAX_EVENTS-1];

  // The source drives at falling edges, so the beat that it drives after edge c is taken at edge
  // c + 1 if pix_ready is high in cycle c. A first beat is driven only where pix_ready was high
  // in the cycle before, as a source that sees pix_ready through a register does.
  bit     ready_before = 0;

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      ready_before = 0;
    end else if (source_on) begin
      if (pix_valid && ready_before) begin
        if (beat == 2) begin
          last_beat[sent] = cycle;
          sent++;
          beat = 0;
        end else begin
          beat++;
        end
      end
      pix_valid <= (sent < event_total) && (beat != 0 || ready_before);
      pix_last  <= (beat == 2);
      pix_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      ready_before = pix_ready;
    end
    if (rst_core_n && trk_valid) begin
      if (tracks >= sent)
        fail($sformatf("trk_valid with %0d events taken and %0d tracks sent before", sent, tracks));
      else
        track_sent[tracks] = cycle;
      tracks++;
    end
  end

  // ring transfers: words driven and read at falling ring edges

  logic [15:0] rx_words [0:4];
  int          rx_count = 0;
  bit          rx_done = 0;
  longint      rx_cycle;

  always @(negedge clk_ring) begin
    if (!rst_ring_n) begin
      rx_count = 0;
    end else if (ring_out_valid) begin
      if (rx_count < 5)
        rx_words[rx_count] = ring_out_data;
      if (rx_count == 0)
        rx_cycle = cycle;
      rx_count++;
      if (rx_count == 5)
        rx_done = 1;
    end else begin
      if (rx_count != 0 && rx_count != 5)
        fail($sformatf("response of %0d words", rx_count));
      rx_count = 0;
    end
  end

  task automatic transfer(input logic [15:0] header, input logic [15:0] data, output logic [15:0] value,
                          output longint sent_cycle, output longint reply_cycle);
    logic [15:0] reply;
    int waited;
    rx_done = 0;
    for (int w = 0; w < 5; w++) begin
      @(negedge clk_ring);
      if (w == 0)
        sent_cycle = cycle;
      ring_in_valid = 1'b1;
      ring_in_data  = (w == 0) ? header : (w == 1) ? data : 16'h0;
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h0;
    waited = 0;
    while (!rx_done && waited < 400) begin
      @(negedge clk_ring);
      waited++;
    end
    reply = 'x;
    value = 'x;
    reply_cycle = -1;
    if (!rx_done) begin
      fail($sformatf("no response to header %h", header));
    end else begin
      reply = rx_words[0];
      value = rx_words[1];
      reply_cycle = rx_cycle;
      if (reply !== {1'b1, header[14:13], 1'b0, 4'h0, header[7:0]})
        fail($sformatf("header %h answered with %h", header, reply));
    end
    @(negedge clk_ring);
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [15:0] value, output longint from,
                          output longint to);
    transfer({3'b000, 1'b0, 4'h0, address}, 16'h0, value, from, to);
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    longint from;
    longint to;
    transfer({3'b001, 1'b0, 4'h0, address}, data, value, from, to);
    if (value !== data)
      fail($sformatf("write of %h to 0x%02h came back with data %h", data, address, value));
  endtask

  // judging one STATUS read against the buffer windows

  int held_judged [0:1] = '{0, 0};
  int free_judged [0:1] = '{0, 0};

  task automatic judge(input logic [15:0] status, input longint from, input longint to);
    for (int x = 0; x < 2; x++) begin
      int k;
      logic bit_now;
      string name;
      name = (x == 0) ? "A" : "B";
      bit_now = status[2 + x];
      // the latest event of buffer x taken by the end of the interval, with two cycles to spare
      k = -1;
      for (int e = x; e < sent; e += 2)
        if (last_beat[e] <= to + 2)
          k = e;
      if (k < 0) begin
        if (bit_now !== 1'b0)
          fail($sformatf("STATUS %h read in cycles %0d to %0d: buffer %s holds an event before its first",
                         status, from, to, name));
        free_judged[x]++;
      end else if (last_beat[k] + 2 <= from && to + 2 <= last_beat[k] + 258) begin
        if (bit_now !== 1'b1)
          fail($sformatf("STATUS %h read in cycles %0d to %0d: buffer %s empty %0d to %0d cycles after the last beat of event %0d",
                         status, from, to, name, from - last_beat[k], to - last_beat[k], k));
        held_judged[x]++;
      end else if (last_beat[k] + 2 <= from && k < tracks && track_sent[k] + 1 <= from) begin
        if (bit_now !== 1'b0)
          fail($sformatf("STATUS %h read in cycles %0d to %0d: buffer %s still holds event %0d, whose tracks left in cycle %0d",
                         status, from, to, name, k, track_sent[k]));
        free_judged[x]++;
      end
    end
  endtask

  // the run

  initial begin
    logic [15:0] status;
    logic [15:0] count;
    longint      from;
    longint      to;
    int          reads;
    void'($value$plusargs("events=%d", event_total));
    if (event_total < 4 || event_total > MAX_EVENTS) begin
      fail($sformatf("+events=%0d outside 4 to %0d", event_total, MAX_EVENTS));
      event_total = 12;
    end
    $display("buffer status: %0d events, clk_core %0.3f ns, clk_ring %0.3f ns, %0d cells",
             event_total, core_period, ring_period, CELLS);

    // both resets together, released at falling edges of their clocks
    #40;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (3) @(negedge clk_ring);

    read_reg(STATUS, status, from, to);
    if (status !== 16'h0020)
      fail($sformatf("STATUS %h after reset, 0020 expected", status));
    judge(status, from, to);

    source_on = 1;
    write_reg(CONTROL, 16'h0001);

    reads = 0;
    while (tracks < event_total) begin
      read_reg(STATUS, status, from, to);
      judge(status, from, to);
      reads++;
      if (cycle > 600 * event_total + 2000) begin
        fail($sformatf("%0d of %0d events taken and %0d tracks sent after %0d cycles", sent, event_total,
                       tracks, cycle));
        break;
      end
    end

    // after the last tracks: both buffers empty and the design idle
    repeat (10) @(negedge clk_ring);
    read_reg(STATUS, status, from, to);
    judge(status, from, to);
    if (status !== 16'h0020)
      fail($sformatf("STATUS %h after the last tracks, 0020 expected", status));
    read_reg(EVENT_COUNT, count, from, to);
    if (count !== 16'(event_total))
      fail($sformatf("EVENT_COUNT %0d, %0d events sent", count, event_total));

    for (int x = 0; x < 2; x++)
      if (held_judged[x] < MIN_JUDGED || free_judged[x] < MIN_JUDGED)
        fail($sformatf("buffer %s: %0d reads judged full and %0d empty, fewer than %0d", (x == 0) ? "A" : "B",
                       held_judged[x], free_judged[x], MIN_JUDGED));
    $display("buffer status: %0d STATUS reads while streaming; judged full A %0d, B %0d; empty A %0d, B %0d",
             reads, held_judged[0], held_judged[1], free_judged[0], free_judged[1]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(20000.0 + 1500.0 * event_total);
    fail("watchdog: the run did not end");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
