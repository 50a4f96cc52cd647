`timescale 1ns/1ps
// Self-checking top-level testbench of fornax_lnk, written from the interface specification.
// FORNAX_LNK8 selects the eight-cell derivative fornax_lnk8 and its cases.
module fornax_lnk_tb;

  // must equal the design's PHI_CELLS, which the bench leaves as the top sets it
`ifdef FORNAX_LNK8
  localparam int CELLS         = 8;
  localparam string CASES      = "tests/cases/eight_cells/";
`else
  localparam int CELLS         = 6;
  localparam string CASES      = "tests/cases/";
`endif
  localparam int EVENT_BITS    = (CELLS + 2) * 64;
  localparam int TRACK_BITS    = 24 * CELLS;
  localparam int LINE_BITS     = TRACK_BITS + 48;
  localparam int HALF_CELLS    = (CELLS + 1) / 2;
  localparam int SWEEP_DELAY   = 3;
  localparam int SEND_DELAY    = 255 + HALF_CELLS + 8;
  localparam int LATENCY_BASE  = 268 + HALF_CELLS;
  localparam int NEAR_MISSES   = 9 * STEPS;
  localparam int MAX_EVENTS    = 24 * STEPS + NEAR_MISSES;
  localparam int MAX_LINES     = 8192;
  localparam int MAX_SEQUENCE  = 4096;
  localparam int SOURCE_DEPTH  = 4096;
  localparam int SLOTS         = 8;
  localparam int LATENCY_LIMIT = 280;
  localparam int EVENT_PERIOD  = 256;
  localparam int STEPS         = 48;
  localparam int STEP_GROUPS   = 6;
  localparam int GROUP_STEPS   = STEPS / STEP_GROUPS;

  // register map
  localparam logic [7:0] CONTROL        = 8'h00;
  localparam logic [7:0] STATUS         = 8'h01;
  localparam logic [7:0] HALO_WINDOW    = 8'h02;
  localparam logic [7:0] DICT_ADDRESS   = 8'h04;
  localparam logic [7:0] DICT_WORD      = 8'h06;
  localparam logic [7:0] EVENT_COUNT    = 8'h10;
  localparam logic [7:0] FRAMING_ERRORS = 8'h12;
  localparam logic [7:0] REFUSED        = 8'h14;
  localparam logic [7:0] HALO_W_MISSING = 8'h16;
  localparam logic [7:0] HALO_E_MISSING = 8'h18;
  localparam logic [7:0] LATENCY_LAST   = 8'h1A;
  localparam logic [7:0] LATENCY_MAX    = 8'h1B;

  // STATUS bits
  localparam int SWEEP_RUNNING = 0;
  localparam int CLEAR_BUSY    = 1;
  localparam int BUFFER_A      = 2;
  localparam int BUFFER_B      = 3;
  localparam int DISCARDING    = 4;
  localparam int IDLE          = 5;

  // how the neighbour slices send their halo tracks
  localparam int LOCKSTEP = 0;
  localparam int REACTIVE = 1;
  localparam int SHIFTED  = 2;
  localparam int MODELLED = 3;

  string test_name;
  real   core_period;
  real   ring_period;
  int    errors;

  // clocks

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  function automatic real ring_period_of(input string name);
    // runs that load large dictionaries use a ring faster than the specified 10 ns, to save time
    if (name == "workload" || name == "paced" || name == "framing" || name == "halo"
        || name == "restart" || name == "tracks" || name == "selects" || name == "registers")
      return 2.9;
    return 10.0;
  endfunction

  initial begin
    core_period = 0.98;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    ring_period = ring_period_of(name);
    void'($value$plusargs("ring_ns=%f", ring_period));
    #0.37;
    forever #(ring_period / 2.0) clk_ring = ~clk_ring;
  end

  // design

  logic                  rst_core_n = 1'b0;
  logic                  rst_ring_n = 1'b0;
  logic [255:0]          pix_data;
  logic                  pix_valid;
  logic                  pix_last;
  wire                   pix_ready;
  wire  [TRACK_BITS-1:0] trk_data;
  wire                   trk_valid;
  wire  [23:0]           halo_w_out_data;
  wire                   halo_w_out_valid;
  wire  [23:0]           halo_e_out_data;
  wire                   halo_e_out_valid;
  logic [23:0]           halo_w_in_data;
  logic                  halo_w_in_valid;
  logic [23:0]           halo_e_in_data;
  logic                  halo_e_in_valid;
  logic [15:0]           ring_in_data = 16'h0;
  logic                  ring_in_valid = 1'b0;
  wire  [15:0]           ring_out_data;
  wire                   ring_out_valid;
  logic                  scan_en = 1'b0;
  logic [15:0]           scan_in = 16'h0;
  wire  [15:0]           scan_out;

`ifdef FORNAX_LNK8
  fornax_lnk8 dut (
`else
  fornax_lnk dut (
`endif
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .pix_data         (pix_data),
    .pix_valid        (pix_valid),
    .pix_last         (pix_last),
    .pix_ready        (pix_ready),
    .trk_data         (trk_data),
    .trk_valid        (trk_valid),
    .halo_w_out_data  (halo_w_out_data),
    .halo_w_out_valid (halo_w_out_valid),
    .halo_e_out_data  (halo_e_out_data),
    .halo_e_out_valid (halo_e_out_valid),
    .halo_w_in_data   (halo_w_in_data),
    .halo_w_in_valid  (halo_w_in_valid),
    .halo_e_in_data   (halo_e_in_data),
    .halo_e_in_valid  (halo_e_in_valid),
    .clk_ring         (clk_ring),
    .rst_ring_n       (rst_ring_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // second ring node, after the design when the ring has two nodes
  logic        two_nodes = 1'b0;
  logic        node_rst_n = 1'b0;
  wire  [15:0] node_out_data;
  wire         node_out_valid;

  ring_node_model u_node (
    .clk       (clk_ring),
    .rst_n     (node_rst_n),
    .in_data   (ring_out_data),
    .in_valid  (ring_out_valid),
    .out_data  (node_out_data),
    .out_valid (node_out_valid)
  );

  wire [15:0] return_data  = two_nodes ? node_out_data : ring_out_data;
  wire        return_valid = two_nodes ? node_out_valid : ring_out_valid;

  // Neighbour slices on the same pixel source. A joined neighbour counts in the source's
  // all-ready rule and sends its halo strobes from its own sweeps.
  logic neighbour_rst_n = 1'b0;
  logic neighbour_run = 1'b0;
  logic neighbours_joined = 1'b0;
  wire  west_ready;
  wire  west_sweep_start;
  wire  west_discarding;
  wire  east_ready;
  wire  east_sweep_start;
  wire  east_discarding;

  assign pix_valid = source_valid;

  neighbour_slice u_west (
    .clk         (clk_core),
    .rst_n       (neighbour_rst_n),
    .run         (neighbour_run),
    .beat_taken  (pix_valid & west_ready),
    .beat_last   (pix_last),
    .ready       (west_ready),
    .sweep_start (west_sweep_start),
    .discarding  (west_discarding)
  );

  neighbour_slice u_east (
    .clk         (clk_core),
    .rst_n       (neighbour_rst_n),
    .run         (neighbour_run),
    .beat_taken  (pix_valid & east_ready),
    .beat_last   (pix_last),
    .ready       (east_ready),
    .sweep_start (east_sweep_start),
    .discarding  (east_discarding)
  );

  // the admission rule of the specification, followed beat by beat, for the design's own pix_ready
  wire reference_ready;
  wire reference_sweep_start;
  wire reference_discarding;

  neighbour_slice u_reference (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .run         (run_set),
    .beat_taken  (pix_valid & pix_ready),
    .beat_last   (pix_last),
    .ready       (reference_ready),
    .sweep_start (reference_sweep_start),
    .discarding  (reference_discarding)
  );

  // reporting

  function automatic void fail(input string message);
    errors++;
    if (errors <= 60)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void info(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // cases

  logic [31:0]           meta       [0:1];
  logic [75:0]           dict_line  [0:MAX_LINES-1];
  logic [EVENT_BITS-1:0] event_bits [0:MAX_EVENTS-1];
  logic [49:0]           halo_line  [0:MAX_EVENTS-1];
  logic [LINE_BITS-1:0]  expected   [0:MAX_EVENTS-1];
  int                    line_count;
  int                    event_count;
  string                 case_name;

  // select sweep, by group of steps
  int                    group_line_start  [0:STEP_GROUPS];
  int                    group_event_start [0:STEP_GROUPS];
  int                    near_miss_first   [0:MAX_EVENTS-1];
  logic [TRACK_BITS-1:0] target_tracks     [0:MAX_EVENTS-1];

  // pixel source

  longint       cycle = 0;
  bit           noise_pins = 0;
  logic [255:0] source_data  [0:SOURCE_DEPTH-1];
  bit           source_last  [0:SOURCE_DEPTH-1];
  int           source_event [0:SOURCE_DEPTH-1];
  int           source_beat  [0:SOURCE_DEPTH-1];
  longint       source_time  [0:SOURCE_DEPTH-1];
  int           source_gap   [0:SOURCE_DEPTH-1];
  int           source_head = 0;
  int           source_tail = 0;
  longint       last_taken_cycle = -10;
  logic         source_valid = 1'b0;

  // The source offers a first beat only in the cycle after one in which every slice was ready,
  // as a source that sees pix_ready through a register does. A same-cycle source offers it as
  // soon as it has it, so pix_valid is already high when pix_ready rises.
  bit           same_cycle_source = 0;

  function automatic logic [255:0] beat_of(input int index, input int beat);
    logic [255:0] pins;
    for (int pin = 0; pin < 256; pin++) begin
      if (3 * pin + beat < EVENT_BITS)
        pins[pin] = event_bits[index][3 * pin + beat];
      else if (3 * pin >= EVENT_BITS && noise_pins)
        pins[pin] = 1'($urandom);
      else
        pins[pin] = 1'b0;
    end
    return pins;
  endfunction

  function automatic void push_beat(input logic [255:0] data, input bit last, input int index,
                                    input int beat, input longint at, input int gap);
    int slot;
    slot = source_tail % SOURCE_DEPTH;
    source_data[slot]  = data;
    source_last[slot]  = last;
    source_event[slot] = index;
    source_beat[slot]  = beat;
    source_time[slot]  = at;
    source_gap[slot]   = gap;
    source_tail++;
  endfunction

  // lasts: pix_last of beats 0, 1 and 2; beats: how many of them the source sends
  function automatic void push_event(input int index, input longint at = 0, input int gap = 0,
                                     input logic [2:0] lasts = 3'b100, input int beats = 3);
    for (int beat = 0; beat < beats; beat++)
      push_beat(beat_of(index, beat), lasts[beat], index, beat, beat == 0 ? at : 0, beat == 0 ? 0 : gap);
  endfunction

  // a lone beat with pix_last, a framing error on its own
  function automatic void push_lone_last(input longint at = 0);
    push_beat({8{$urandom}}, 1'b1, -1, 0, at, 0);
  endfunction

  function automatic int source_pending();
    return source_tail - source_head;
  endfunction

  // loader model and event bookkeeping

  int     loader_position = 0;
  bit     loader_discarding = 0;
  int     loader_index [0:2];
  int     loader_beat  [0:2];
  int     sequence_count = 0;
  int     sequence_case       [0:MAX_SEQUENCE-1];
  longint sequence_last_cycle [0:MAX_SEQUENCE-1];
  longint sequence_start_cycle [0:MAX_SEQUENCE-1];
  longint sequence_send_cycle [0:MAX_SEQUENCE-1];
  longint sequence_out_cycle  [0:MAX_SEQUENCE-1];
  int     sequence_latency    [0:MAX_SEQUENCE-1];
  int     track_queue [$];
  int     halo_queue  [$];
  bit     expect_ready_next = 0;

  // expected register contents
  int     expect_events = 0;
  int     expect_framing = 0;
  int     expect_refused = 0;
  int     expect_w_missing = 0;
  int     expect_e_missing = 0;
  int     last_latency = 0;
  int     max_latency = 0;
  int     worst_latency = 0;
  int     window = 1;
  logic   run_set = 0;
  bit     run_changing = 0;
  bit     window_changing = 0;
  longint run_changed_cycle = 0;
  int     dict_pointer = 0;

  // halo plans by serial number
  int     halo_style = LOCKSTEP;
  int     west_offset [0:MAX_SEQUENCE-1];
  int     east_offset [0:MAX_SEQUENCE-1];
  bit     west_sent   [0:MAX_SEQUENCE-1];
  bit     east_sent   [0:MAX_SEQUENCE-1];
  bit     west_extra  [0:MAX_SEQUENCE-1];
  bit     east_extra  [0:MAX_SEQUENCE-1];
  int     serial_window [0:MAX_SEQUENCE-1];

  // sweeps as the specification places them
  longint last_address_cycle = -1000;
  int     late_starts = 0;

  function automatic bit present_in(input bit sent, input int offset, input int width);
    return sent && offset <= width && offset >= -width;
  endfunction

  function automatic void choose_offsets(input int serial, input int side, input bit present,
                                         output bit sent, output int offset, output bit extra);
    int pick;
    pick  = serial + 3 * side;
    sent  = present;
    offset = 0;
    extra = 0;
    case (halo_style)
      REACTIVE: begin
        if (present) begin
          offset = (window > 0 && pick % 2 == 1) ? 1 : 0;
        end else if (pick % 2 == 1) begin
          sent   = 1;
          offset = window + 1;
        end
      end
      SHIFTED: begin
        if (present) begin
          case (pick % 5)
            0: offset = 0;
            1: offset = -1;
            2: offset = 1;
            3: offset = -window;
            default: offset = window;
          endcase
          if (offset > window)
            offset = window;
          if (offset < -window)
            offset = -window;
          extra = (pick % 3 == 1);
        end else begin
          case (pick % 3)
            0: sent = 0;
            1: begin
              sent   = 1;
              offset = -(window + 1);
            end
            default: begin
              sent   = 1;
              offset = window + 1;
            end
          endcase
        end
      end
      default: offset = 0;
    endcase
  endfunction

  // neighbour strobes waiting for their cycle
  longint west_slot_cycle [0:SLOTS-1];
  logic [23:0] west_slot_data [0:SLOTS-1];
  bit     west_slot_used  [0:SLOTS-1];
  longint east_slot_cycle [0:SLOTS-1];
  logic [23:0] east_slot_data [0:SLOTS-1];
  bit     east_slot_used  [0:SLOTS-1];
  logic   west_now = 0;
  logic   east_now = 0;
  logic [23:0] west_now_data = 0;
  logic [23:0] east_now_data = 0;
  logic [23:0] west_junk = 0;
  logic [23:0] east_junk = 0;

  function automatic void schedule(input int side, input longint at, input logic [23:0] data);
    bit placed;
    placed = 0;
    if (at <= cycle) begin
      fail($sformatf("bench: neighbour strobe for cycle %0d planned too late", at));
      return;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (!placed && side == 0 && !west_slot_used[s]) begin
        west_slot_used[s]  = 1;
        west_slot_cycle[s] = at;
        west_slot_data[s]  = data;
        placed = 1;
      end
      if (!placed && side == 1 && !east_slot_used[s]) begin
        east_slot_used[s]  = 1;
        east_slot_cycle[s] = at;
        east_slot_data[s]  = data;
        placed = 1;
      end
    end
    if (!placed)
      fail("bench: no free neighbour slot");
  endfunction

  function automatic void clear_slots();
    for (int s = 0; s < SLOTS; s++) begin
      west_slot_used[s] = 0;
      east_slot_used[s] = 0;
    end
  endfunction

  always_comb begin
    halo_w_in_valid = 1'b0;
    halo_w_in_data  = west_junk;
    for (int s = 0; s < SLOTS; s++) begin
      if (west_slot_used[s] && west_slot_cycle[s] == cycle) begin
        halo_w_in_valid = 1'b1;
        halo_w_in_data  = west_slot_data[s];
      end
    end
    if (west_now && halo_w_out_valid) begin
      halo_w_in_valid = 1'b1;
      halo_w_in_data  = west_now_data;
    end
  end

  always_comb begin
    halo_e_in_valid = 1'b0;
    halo_e_in_data  = east_junk;
    for (int s = 0; s < SLOTS; s++) begin
      if (east_slot_used[s] && east_slot_cycle[s] == cycle) begin
        halo_e_in_valid = 1'b1;
        halo_e_in_data  = east_slot_data[s];
      end
    end
    if (east_now && halo_e_out_valid) begin
      halo_e_in_valid = 1'b1;
      halo_e_in_data  = east_now_data;
    end
  end

  function automatic logic [23:0] west_track(input int serial);
    return halo_line[sequence_case[serial]][48:25];
  endfunction

  function automatic logic [23:0] east_track(input int serial);
    return halo_line[sequence_case[serial]][23:0];
  endfunction

  function automatic void event_complete();
    int index;
    int serial;
    index = loader_index[0];
    if (index < 0 || loader_index[1] != index || loader_index[2] != index
        || loader_beat[0] != 0 || loader_beat[1] != 1 || loader_beat[2] != 2) begin
      fail("bench: the loader model framed an event from beats of different events");
      index = -1;
    end
    serial = sequence_count % MAX_SEQUENCE;
    sequence_count++;
    sequence_case[serial]       = index;
    serial_window[serial]       = window;
    sequence_last_cycle[serial] = cycle;
    sequence_start_cycle[serial] = cycle + SWEEP_DELAY;
    if (sequence_start_cycle[serial] <= last_address_cycle) begin
      sequence_start_cycle[serial] = last_address_cycle + 1;
      late_starts++;
    end
    last_address_cycle = sequence_start_cycle[serial] + 255;
    sequence_send_cycle[serial] = -1;
    sequence_out_cycle[serial]  = -1;
    track_queue.push_back(serial);
    halo_queue.push_back(serial);
    if (track_queue.size() > 2)
      fail($sformatf("%0d events taken and not yet sent: an event was admitted behind a waiting one",
                     track_queue.size()));
    if (index >= 0) begin
      choose_offsets(serial, 0, halo_line[index][49], west_sent[serial], west_offset[serial], west_extra[serial]);
      choose_offsets(serial, 1, halo_line[index][24], east_sent[serial], east_offset[serial], east_extra[serial]);
      // strobes ahead of the own send cycle, which comes at a fixed time after the sweep's start
      if (west_sent[serial] && west_offset[serial] < 0 && !neighbours_joined) begin
        schedule(0, sequence_start_cycle[serial] + SEND_DELAY + west_offset[serial], west_track(serial));
        if (west_extra[serial])
          schedule(0, sequence_start_cycle[serial] + SEND_DELAY + west_offset[serial] + 1, ~west_track(serial));
      end
      if (east_sent[serial] && east_offset[serial] < 0 && !neighbours_joined) begin
        schedule(1, sequence_start_cycle[serial] + SEND_DELAY + east_offset[serial], east_track(serial));
        if (east_extra[serial])
          schedule(1, sequence_start_cycle[serial] + SEND_DELAY + east_offset[serial] + 1, ~east_track(serial));
      end
    end else begin
      west_sent[serial] = 0;
      east_sent[serial] = 0;
    end
  endfunction

  function automatic void loader_take(input int index, input int beat, input bit last);
    expect_ready_next = 0;
    if (loader_discarding) begin
      loader_position = 0;
      if (last)
        loader_discarding = 0;
    end else begin
      loader_index[loader_position] = index;
      loader_beat[loader_position]  = beat;
      case (loader_position)
        0, 1: begin
          if (last) begin
            expect_framing++;
            loader_position = 0;
          end else begin
            loader_position++;
            expect_ready_next = 1;
          end
        end
        default: begin
          loader_position = 0;
          if (last) begin
            event_complete();
          end else begin
            expect_framing++;
            loader_discarding = 1;
          end
        end
      endcase
    end
  endfunction

  // the d = 0 strobe of the event whose send comes next
  function automatic void refresh_now(output logic west_on, output logic [23:0] west_value,
                                      output logic east_on, output logic [23:0] east_value);
    int serial;
    west_on = 0;
    east_on = 0;
    west_value = 0;
    east_value = 0;
    if (halo_queue.size() > 0) begin
      serial = halo_queue[0];
      if (sequence_case[serial] >= 0) begin
        west_on    = west_sent[serial] && west_offset[serial] == 0 && !neighbours_joined;
        east_on    = east_sent[serial] && east_offset[serial] == 0 && !neighbours_joined;
        west_value = west_track(serial);
        east_value = east_track(serial);
      end
    end
  endfunction

  // core-side monitor: source, loader, outputs

  // both resets are low from time 0
  longint reset_cycle = 0;
  longint release_cycle = -100;
  logic [TRACK_BITS-1:0] trk_previous;
  logic [23:0] west_previous;
  logic [23:0] east_previous;
  bit     previous_known = 0;
  logic   trk_valid_previous = 0;
  bit     ready_held = 0;

  // sweeps of the joined neighbours, counted from the first event after they joined
  int     joined_serial = 0;
  int     west_sweeps = 0;
  int     east_sweeps = 0;

  function automatic void neighbour_sweep(input int side, input int count);
    int serial;
    string name;
    name = side == 0 ? "west" : "east";
    if (joined_serial + count >= sequence_count) begin
      fail($sformatf("the %s neighbour started a sweep of an event that we did not take", name));
      return;
    end
    serial = (joined_serial + count) % MAX_SEQUENCE;
    if (sequence_start_cycle[serial] != cycle)
      fail($sformatf("the %s neighbour started the sweep of event %0d in cycle %0d, ours starts in cycle %0d",
                     name, joined_serial + count, cycle, sequence_start_cycle[serial]));
    if (sequence_case[serial] >= 0 && halo_line[sequence_case[serial]][side == 0 ? 49 : 24])
      schedule(side, cycle + SEND_DELAY, side == 0 ? west_track(serial) : east_track(serial));
  endfunction

  real last_core_edge = 0.0;

  always @(posedge clk_core) begin
    int slot;
    int serial;
    int index;
    int latency;
    int late;
    bit all_ready;
    bit grace;
    bit taken;
    bit strobe;
    logic west_on;
    logic east_on;
    logic [23:0] west_value;
    logic [23:0] east_value;

    grace = (cycle <= reset_cycle + 1);

    // pixel port
    taken = pix_valid && pix_ready;
    if (!rst_core_n && pix_ready)
      fail("pix_ready high during a core reset");
    if (rst_core_n && expect_ready_next && !pix_ready && cycle > release_cycle + 1)
      fail("pix_ready fell in the middle of an event");
    expect_ready_next = 0;
    if (rst_core_n && !run_changing && cycle > release_cycle + 3 && cycle > run_changed_cycle + 1
        && pix_ready !== reference_ready)
      fail($sformatf("pix_ready is %b, the admission rule gives %b", pix_ready, reference_ready));

    // once high for a new event, pix_ready stays high until a first beat is taken
    if (rst_core_n && ready_held && pix_ready !== 1'b1 && run_set && !run_changing && cycle > release_cycle + 3)
      fail("pix_ready fell before the new event's first beat was taken, with run set and no reset");
    ready_held = rst_core_n && pix_ready === 1'b1 && !taken && loader_position == 0 && !loader_discarding;

    // slices on one source take every beat in the same cycle
    if (neighbours_joined && rst_core_n && pix_valid && (west_ready !== pix_ready || east_ready !== pix_ready))
      fail($sformatf("a beat offered to all slices: pix_ready %b, west neighbour %b, east neighbour %b",
                     pix_ready, west_ready, east_ready));

    if (taken) begin
      slot = source_head % SOURCE_DEPTH;
      if (pix_last !== source_last[slot])
        fail("bench: pix_last does not match the source");
      loader_take(source_event[slot], source_beat[slot], source_last[slot]);
      source_head++;
      last_taken_cycle = cycle;
    end

    // tracks
    strobe = trk_valid === 1'b1;
    if (strobe && trk_valid_previous && !grace)
      fail("trk_valid high for two cycles");
    if (!rst_core_n) begin
      if (!grace && (trk_valid || halo_w_out_valid || halo_e_out_valid))
        fail("trk_valid or a halo strobe high during a core reset");
    end else if (strobe && !grace) begin
      if (track_queue.size() == 0) begin
        fail("trk_valid with no event taken");
      end else begin
        serial = track_queue.pop_front();
        index = sequence_case[serial];
        latency = int'(cycle - sequence_last_cycle[serial]);
        sequence_out_cycle[serial] = cycle;
        sequence_latency[serial] = latency;
        if (sequence_send_cycle[serial] < 0)
          fail($sformatf("event %0d: trk_valid before its halo send", index));
        if (index >= 0 && trk_data !== expected[index][TRACK_BITS-1:0])
          fail($sformatf("event %0d of %s: trk_data %h, expected %h", index, case_name,
                         trk_data, expected[index][TRACK_BITS-1:0]));
        late = int'(sequence_start_cycle[serial] - sequence_last_cycle[serial]) - SWEEP_DELAY;
        if (latency > LATENCY_LIMIT || latency != LATENCY_BASE + serial_window[serial] + late)
          fail($sformatf("event %0d: latency %0d cycles, expected %0d", index, latency,
                         LATENCY_BASE + serial_window[serial] + late));
        expect_events++;
        last_latency = latency;
        if (latency > max_latency)
          max_latency = latency;
        if (latency > worst_latency)
          worst_latency = latency;
      end
    end
    if (rst_core_n && previous_known && !strobe && cycle > release_cycle + 1 && trk_data !== trk_previous)
      fail("trk_data changed without trk_valid");

    // own halo sends
    if (rst_core_n && !grace && (halo_w_out_valid || halo_e_out_valid)) begin
      if (halo_w_out_valid !== halo_e_out_valid)
        fail("halo_w_out_valid and halo_e_out_valid not in the same cycle");
      if (halo_queue.size() == 0) begin
        fail("halo strobe with no event taken");
      end else begin
        serial = halo_queue.pop_front();
        index = sequence_case[serial];
        sequence_send_cycle[serial] = cycle;
        if (index >= 0) begin
          if (halo_w_out_data !== expected[index][TRACK_BITS+23:TRACK_BITS])
            fail($sformatf("event %0d of %s: halo_w_out_data %h, expected %h", index, case_name,
                           halo_w_out_data, expected[index][TRACK_BITS+23:TRACK_BITS]));
          if (halo_e_out_data !== expected[index][TRACK_BITS+47:TRACK_BITS+24])
            fail($sformatf("event %0d of %s: halo_e_out_data %h, expected %h", index, case_name,
                           halo_e_out_data, expected[index][TRACK_BITS+47:TRACK_BITS+24]));
          if (cycle != sequence_start_cycle[serial] + SEND_DELAY)
            fail($sformatf("event %0d: halo send %0d cycles after the last beat, expected %0d",
                           index, cycle - sequence_last_cycle[serial],
                           sequence_start_cycle[serial] + SEND_DELAY - sequence_last_cycle[serial]));
          if (!neighbours_joined) begin
            if (west_sent[serial] && west_offset[serial] > 0)
              schedule(0, cycle + west_offset[serial], west_track(serial));
            if (west_sent[serial] && west_extra[serial] && west_offset[serial] >= 0)
              schedule(0, cycle + west_offset[serial] + 1, ~west_track(serial));
            if (!present_in(west_sent[serial], west_offset[serial], serial_window[serial]))
              expect_w_missing++;
          end else if (!halo_line[index][49]) begin
            expect_w_missing++;
          end
          if (!neighbours_joined) begin
            if (east_sent[serial] && east_offset[serial] > 0)
              schedule(1, cycle + east_offset[serial], east_track(serial));
            if (east_sent[serial] && east_extra[serial] && east_offset[serial] >= 0)
              schedule(1, cycle + east_offset[serial] + 1, ~east_track(serial));
            if (!present_in(east_sent[serial], east_offset[serial], serial_window[serial]))
              expect_e_missing++;
          end else if (!halo_line[index][24]) begin
            expect_e_missing++;
          end
        end
      end
    end
    if (rst_core_n && previous_known && cycle > release_cycle + 1) begin
      if (!halo_w_out_valid && halo_w_out_data !== west_previous)
        fail("halo_w_out_data changed without a send");
      if (!halo_e_out_valid && halo_e_out_data !== east_previous)
        fail("halo_e_out_data changed without a send");
    end

    // an event's window is the one set when its sweep presents address 255
    foreach (track_queue[q]) begin
      if (cycle == sequence_start_cycle[track_queue[q]] + 255) begin
        if (window_changing)
          fail("bench: HALO_WINDOW written while an event reached address 255");
        serial_window[track_queue[q]] = window;
      end
    end

    // joined neighbours' own sweeps
    if (neighbours_joined && west_sweep_start) begin
      neighbour_sweep(0, west_sweeps);
      west_sweeps++;
    end
    if (neighbours_joined && east_sweep_start) begin
      neighbour_sweep(1, east_sweeps);
      east_sweeps++;
    end

    // strobes already sent
    for (int s = 0; s < SLOTS; s++) begin
      if (west_slot_used[s] && west_slot_cycle[s] < cycle)
        west_slot_used[s] = 0;
      if (east_slot_used[s] && east_slot_cycle[s] < cycle)
        east_slot_used[s] = 0;
    end

    trk_previous   <= trk_data;
    west_previous  <= halo_w_out_data;
    east_previous  <= halo_e_out_data;
    previous_known <= rst_core_n;
    trk_valid_previous <= trk_valid;

    refresh_now(west_on, west_value, east_on, east_value);
    west_now      <= west_on;
    west_now_data <= west_value;
    east_now      <= east_on;
    east_now_data <= east_value;
    west_junk     <= 24'($urandom);
    east_junk     <= 24'($urandom);

    // next beat offered
    slot = source_head % SOURCE_DEPTH;
    all_ready = pix_ready === 1'b1 && (!neighbours_joined || (west_ready === 1'b1 && east_ready === 1'b1));
    if (source_head != source_tail && cycle + 1 >= source_time[slot]
        && cycle + 1 > last_taken_cycle + source_gap[slot]
        && (source_beat[slot] != 0 || all_ready || same_cycle_source)) begin
      source_valid <= 1'b1;
      pix_data     <= source_data[slot];
      pix_last     <= source_last[slot];
    end else begin
      source_valid <= 1'b0;
      pix_data     <= {8{$urandom}};
      pix_last     <= 1'($urandom);
    end

    last_core_edge = $realtime;
    cycle <= cycle + 1;
  end

  // a core reset empties the design
  always @(negedge rst_core_n) begin
    reset_cycle       = cycle;
    track_queue.delete();
    halo_queue.delete();
    loader_position   = 0;
    loader_discarding = 0;
    ready_held        = 0;
    last_address_cycle = -1000;
    expect_events     = 0;
    expect_framing    = 0;
    expect_refused    = 0;
    expect_w_missing  = 0;
    expect_e_missing  = 0;
    last_latency      = 0;
    max_latency       = 0;
    window            = 1;
    run_set           = 0;
    dict_pointer      = 0;
    clear_slots();
  end

  always @(negedge rst_core_n) begin
    #0.02;
    if (pix_ready !== 1'b0)
      fail("pix_ready still high just after rst_core_n fell");
  end

  always @(posedge rst_core_n)
    release_cycle = cycle;

  // ring

  longint      ring_cycle = 0;
  longint      ring_reset_cycle = 0;
  longint      tx_cycle;
  logic [15:0] rx_header [$];
  logic [63:0] rx_data   [$];
  longint      rx_cycle  [$];
  logic [15:0] rx_words  [0:4];
  int          rx_count = 0;
  longint      rx_start;
  int          out_burst = 0;
  bit          burst_met_input = 0;
  int          cut_packets = 0;

  always @(posedge clk_ring) begin
    bit near_reset;
    near_reset = !rst_ring_n || ring_cycle <= ring_reset_cycle + 2;

    // whole packets only, except a performed one cut after one or two words by an arriving word
    if (ring_out_valid === 1'b1) begin
      out_burst++;
      if (out_burst <= 2 && ring_in_valid === 1'b1)
        burst_met_input = 1;
      if (!rst_ring_n && ring_cycle > ring_reset_cycle + 1)
        fail("ring_out_valid high during a ring reset");
      if (out_burst == 6)
        fail("ring_out_valid high for more than five cycles");
    end else begin
      if (out_burst != 0 && out_burst != 5 && !near_reset && !(out_burst <= 2 && burst_met_input))
        fail($sformatf("the design sent a ring packet of %0d words", out_burst));
      if (out_burst != 0 && out_burst <= 2 && burst_met_input)
        cut_packets++;
      out_burst = 0;
      burst_met_input = 0;
    end

    // packets coming back to the controller
    if (return_valid === 1'b1) begin
      if (rx_count == 0)
        rx_start = ring_cycle;
      if (rx_count < 5)
        rx_words[rx_count] = return_data;
      rx_count++;
      if (rx_count == 5) begin
        rx_header.push_back(rx_words[0]);
        rx_data.push_back({rx_words[4], rx_words[3], rx_words[2], rx_words[1]});
        rx_cycle.push_back(rx_start);
      end
    end else begin
      rx_count = 0;
    end

    ring_cycle <= ring_cycle + 1;
  end

  always @(negedge rst_ring_n)
    ring_reset_cycle = ring_cycle;

  // Words are chosen at a rising edge and put on the pins at the falling edge after it. Pins
  // written straight from the steps below were seen stale by the flattened netlist in simulation.
  logic [15:0] ring_word = 16'h0;
  logic        ring_word_valid = 1'b0;

  always @(negedge clk_ring) begin
    ring_in_valid <= ring_word_valid;
    ring_in_data  <= ring_word;
  end

  function automatic logic [15:0] header_of(input bit response, input bit broadcast, input bit write,
                                            input bit error, input int hops, input logic [7:0] address);
    return {response, broadcast, write, error, 4'(hops), address};
  endfunction

  function automatic bit refusal_counts(input logic [7:0] address);
    return address == CONTROL || address == DICT_WORD;
  endfunction

  // dictionary contents as written
  logic [63:0] shadow [0:4095];

  // matching and clone rules, for the select sweep that the bench makes itself
  function automatic bit pixel(input logic [EVENT_BITS-1:0] bits, input int phi, input int base,
                               input int position, input int slope, input int layer);
    int window_cell;
    window_cell = phi - 1 + position / 8;
    return bits[64 * window_cell + base + layer * (position % 8) + slope];
  endfunction

  function automatic logic [23:0] unresolved_track(input logic [EVENT_BITS-1:0] bits, input int phi);
    logic [31:0] mask;
    logic [23:0] best;
    int          best_bin;
    bit          hit [0:3];
    int          hits;
    best = 24'h0;
    best_bin = -1;
    for (int a = 0; a < 256; a++)
      for (int r = 0; r < 12; r++)
        for (int h = 0; h < 2; h++) begin
          mask = shadow[256 * r + a][32 * h +: 32];
          if (!mask[31])
            continue;
          hit[0] = mask[23:19] < 24 && pixel(bits, phi, 0, mask[23:19], 0, 1);
          hit[1] = mask[18:14] < 24 && pixel(bits, phi, 8, mask[18:14], 0, 1);
          hit[2] = mask[13:9] < 24 && mask[8:7] < 3 && pixel(bits, phi, 16, mask[13:9], mask[8:7], 3);
          hit[3] = mask[6:2] >= 4 && mask[6:2] <= 19 && mask[1:0] < 3 && pixel(bits, phi, 40, mask[6:2], mask[1:0], 3);
          hits = hit[0] + hit[1] + hit[2] + hit[3];
          if ((hits == 4 || (mask[30] && hits == 3)) && int'(mask[28:24]) > best_bin) begin
            best_bin = mask[28:24];
            best = {1'b1, mask[29], mask[28:24], hit[3], hit[2], mask[6:2], mask[1:0], mask[13:9], mask[8:7],
                    hits == 4};
          end
        end
    return best;
  endfunction

  function automatic logic [LINE_BITS-1:0] expected_line(input logic [EVENT_BITS-1:0] bits);
    logic [23:0] track [0:CELLS+1];
    bit          drop  [0:CELLS+1];
    logic [TRACK_BITS-1:0] resolved;
    track[0] = 24'h0;
    track[CELLS + 1] = 24'h0;
    for (int c = 0; c <= CELLS + 1; c++)
      drop[c] = 0;
    for (int c = 1; c <= CELLS; c++)
      track[c] = unresolved_track(bits, c);
    for (int c = 0; c <= CELLS; c++) begin
      if (track[c][23] && track[c + 1][23] && track[c][16] && track[c + 1][16]
          && track[c][9:8] == track[c + 1][9:8] && track[c][14:10] == track[c + 1][14:10] + 8) begin
        if (track[c][21:17] >= track[c + 1][21:17])
          drop[c + 1] = 1;
        else
          drop[c] = 1;
      end
    end
    for (int c = 1; c <= CELLS; c++)
      resolved[24 * (c - 1) +: 24] = drop[c] ? 24'h0 : track[c];
    return {track[CELLS], track[1], resolved};
  endfunction

  function automatic void set_pixel(inout logic [EVENT_BITS-1:0] bits, input int phi, input int base,
                                    input int position, input int slope, input int layer);
    bits[64 * (phi - 1 + position / 8) + base + layer * (position % 8) + slope] = 1'b1;
  endfunction

  function automatic int field_offset(input logic [31:0] mask, input int layer);
    case (layer)
      0: return int'(mask[23:19]);
      1: return int'(mask[18:14]);
      2: return int'(mask[13:9]);
      default: return int'(mask[6:2]);
    endcase
  endfunction

  function automatic int field_slope(input logic [31:0] mask, input int layer);
    if (layer == 2)
      return int'(mask[8:7]);
    if (layer == 3)
      return int'(mask[1:0]);
    return 0;
  endfunction

  function automatic void set_layer_pixel(inout logic [EVENT_BITS-1:0] bits, input int phi, input int layer,
                                          input int position, input int slope);
    case (layer)
      0: set_pixel(bits, phi, 0, position, 0, 1);
      1: set_pixel(bits, phi, 8, position, 0, 1);
      2: set_pixel(bits, phi, 16, position, slope, 3);
      default: set_pixel(bits, phi, 40, position, slope, 3);
    endcase
  endfunction

  // Every lane of every cell decides a track in turn, with offsets that step through the window.
  // We load the dictionary one group of eight steps at a time, so that each target is the only
  // match in its cell and reaches trk_data. The SL0 offsets of a group lie in one cell of the
  // window, so a match must take its SL0 pixel from its own cell's target and belong to the same
  // step, and the lane and step offsets between cells keep the other lanes of that step from
  // finding SL2 and SL3 pixels. The run checks every target against the expected tracks.
  // Then near misses: cells three apart see the masks of one step in all 24 lanes with one
  // superlayer missing, and the positions one offset bit away from it set, so that a select that
  // also answers a neighbouring offset makes a track appear. The masks are not tolerant, so a near
  // miss leaves its cell empty.
  function automatic void make_select_case();
    logic [31:0] mask;
    logic [31:0] masks [0:23][0:STEPS-1];
    logic [EVENT_BITS-1:0] bits;
    int group;
    int lane;
    int step;
    int index;
    int position;
    int slope;
    bit skip;
    bit used [0:23][0:2];
    int size [0:STEP_GROUPS-1];
    int filled [0:STEP_GROUPS-1];
    for (int l = 0; l < 24; l++)
      for (int j = 0; j < STEPS; j++) begin
        mask = 32'h0;
        mask[31] = 1'b1;
        mask[29] = 1'($urandom);
        mask[28:24] = 5'($urandom);
        mask[23:19] = 5'(j % 24);
        mask[18:14] = 5'((j + 11) % 24);
        mask[13:9] = 5'((j + l) % 24);
        mask[8:7] = 2'((j / 24 + l) % 3);
        mask[6:2] = 5'(4 + (j + l) % 16);
        mask[1:0] = 2'((j / 16 + l) % 3);
        masks[l][j] = mask;
      end

    // lines and events of each group, with near misses in all four superlayers below step 24
    for (int g = 0; g < STEP_GROUPS; g++)
      size[g] = 24 * GROUP_STEPS;
    for (int j = 0; j < STEPS; j++)
      size[j / GROUP_STEPS] += (j < 24) ? 12 : 6;
    line_count = 12 * STEPS;
    event_count = 0;
    for (int g = 0; g < STEP_GROUPS; g++) begin
      group_line_start[g] = 12 * GROUP_STEPS * g;
      group_event_start[g] = event_count;
      event_count += size[g];
      filled[g] = 24 * GROUP_STEPS;
    end
    group_line_start[STEP_GROUPS] = line_count;
    group_event_start[STEP_GROUPS] = event_count;
    if (event_count > MAX_EVENTS) begin
      fail("bench: select sweep longer than the event store");
      return;
    end

    for (int n = 0; n < line_count; n++) begin
      group = n / (12 * GROUP_STEPS);
      step = GROUP_STEPS * group + n % GROUP_STEPS;
      lane = 2 * (n % (12 * GROUP_STEPS) / GROUP_STEPS);
      dict_line[n] = {4'(lane / 2), 8'(2 * lane + step), masks[lane + 1][step], masks[lane][step]};
    end

    // targets
    for (int e = 0; e < 24 * STEPS; e++) begin
      group = e / (24 * GROUP_STEPS);
      index = group_event_start[group] + e % (24 * GROUP_STEPS);
      bits = '0;
      for (int c = 1; c <= CELLS; c++) begin
        lane = (e + 7 * c) % 24;
        step = GROUP_STEPS * group + (e % (24 * GROUP_STEPS) / 24 + 5 * c) % GROUP_STEPS;
        mask = masks[lane][step];
        for (int layer = 0; layer < 4; layer++)
          set_layer_pixel(bits, c, layer, field_offset(mask, layer), field_slope(mask, layer));
        target_tracks[index][24 * (c - 1) +: 24] = {1'b1, mask[29:24], 2'b11, mask[6:0], mask[13:7], 1'b1};
      end
      event_bits[index] = bits;
      halo_line[index] = 50'h0;
      near_miss_first[index] = 0;
    end

    // near misses, leaving out positions that are the missing superlayer of a mask with the same
    // inner offsets, which would then match
    for (int n = 0; n < 4 * STEPS; n++) begin
      int layer;
      int j;
      layer = n / STEPS;
      j = n % STEPS;
      if (layer < 2 && j >= 24)
        continue;
      for (int p = 0; p < 24; p++)
        for (int s = 0; s < 3; s++)
          used[p][s] = 0;
      for (int k = 0; k < 48; k++)
        used[field_offset(masks[k % 24][(j + 24 * (k / 24)) % STEPS], layer)]
            [field_slope(masks[k % 24][(j + 24 * (k / 24)) % STEPS], layer)] = 1;
      for (int first = 1; first <= 3; first++) begin
        bits = '0;
        for (int k = 0; k < 24 * ((CELLS - first) / 3 + 1); k++) begin
          mask = masks[k % 24][j];
          for (int other = 0; other < 4; other++)
            if (other != layer)
              set_layer_pixel(bits, first + 3 * (k / 24), other, field_offset(mask, other),
                              field_slope(mask, other));
          slope = field_slope(mask, layer);
          for (int b = 0; b < 5; b++) begin
            position = field_offset(mask, layer) ^ (1 << b);
            skip = (layer < 3) ? position >= 24 : (position < 4 || position > 19);
            if (!skip && !used[position][slope])
              set_layer_pixel(bits, first + 3 * (k / 24), layer, position, slope);
          end
        end
        group = j / GROUP_STEPS;
        index = group_event_start[group] + filled[group];
        filled[group]++;
        event_bits[index] = bits;
        halo_line[index] = 50'h0;
        near_miss_first[index] = first;
      end
    end
  endfunction

  // expected tracks of one group from the dictionary now loaded, and the cells with a track
  function automatic int expect_select_group(input int group);
    int found;
    found = 0;
    for (int e = group_event_start[group]; e < group_event_start[group + 1]; e++) begin
      expected[e] = expected_line(event_bits[e]);
      for (int c = 0; c < CELLS; c++)
        found += expected[e][24 * c + 23];
      if (near_miss_first[e] == 0 && expected[e][TRACK_BITS-1:0] !== target_tracks[e])
        for (int c = 1; c <= CELLS; c++)
          if (expected[e][24 * (c - 1) +: 24] !== target_tracks[e][24 * (c - 1) +: 24])
            fail($sformatf("bench: select target of event %0d is not the track of cell %0d", e, c));
      for (int c = near_miss_first[e]; c > 0 && c <= CELLS; c += 3)
        if (unresolved_track(event_bits[e], c) !== 24'h0)
          fail($sformatf("bench: near miss %0d matches in cell %0d", e, c));
    end
    return found;
  endfunction

  bit drained = 0;

  // ring run

  logic [15:0] burst_header [0:7];
  logic [63:0] burst_data   [0:7];
  longint      burst_cycle  [0:7];
  logic [15:0] got_header   [0:15];
  logic [63:0] got_data     [0:15];
  longint      got_cycle    [0:15];

  function automatic int burst_index(input int count, input logic [63:0] data);
    for (int j = 0; j < count; j++)
      if (burst_data[j] === data)
        return j;
    return -1;
  endfunction

  // registers run

  function automatic bit known_address(input logic [7:0] address);
    return address inside {CONTROL, STATUS, HALO_WINDOW, DICT_ADDRESS, DICT_WORD}
        || (address >= EVENT_COUNT && address <= LATENCY_MAX);
  endfunction

  // timed steps live in a class so that the simulator builds each one once
  class Steps;

    // cases
    static task automatic load_case(input string name);
      string folder;
      folder = {CASES, name, "/"};
      case_name = name;
      meta[0] = 0;
      meta[1] = 0;
      $readmemh({folder, "meta.hex"}, meta);
      line_count  = meta[0];
      event_count = meta[1];
      if (line_count < 1 || line_count > MAX_LINES || event_count < 1 || event_count > MAX_EVENTS) begin
        fail($sformatf("case %s: unusable meta.hex (%0d lines, %0d events)", name, line_count, event_count));
        finish_run();
      end
      for (int i = 0; i < event_count; i++) begin
        event_bits[i] = 'x;
        halo_line[i]  = 'x;
        expected[i]   = 'x;
      end
      dict_line[line_count - 1] = 'x;
      $readmemh({folder, "dictionary.hex"}, dict_line, 0, line_count - 1);
      $readmemh({folder, "events.hex"}, event_bits, 0, event_count - 1);
      $readmemh({folder, "halo.hex"}, halo_line, 0, event_count - 1);
      $readmemh({folder, "expected.hex"}, expected, 0, event_count - 1);
      if ($isunknown(dict_line[line_count - 1]) || $isunknown(event_bits[event_count - 1])
          || $isunknown(halo_line[event_count - 1]) || $isunknown(expected[event_count - 1])) begin
        fail($sformatf("case %s: a case file is shorter than meta.hex says", name));
        finish_run();
      end
      info($sformatf("case %s: %0d dictionary lines, %0d events", name, line_count, event_count));
    endtask

    // ring transfers, five words on consecutive ring cycles
    // at_once: called at a rising edge, drive the header from that edge on
    static task automatic ring_put(input logic [15:0] header, input logic [63:0] data, input int words = 5,
                                   input bit hold = 0, input bit at_once = 0);
      for (int w = 0; w < words; w++) begin
        if (w > 0 || !at_once)
          @(posedge clk_ring);
        if (w == 0)
          tx_cycle = ring_cycle + 1;
        ring_word_valid = 1'b1;
        ring_word       = (w == 0) ? header : data[16 * (w - 1) +: 16];
      end
      if (!hold) begin
        @(posedge clk_ring);
        ring_word_valid = 1'b0;
        ring_word       = 16'($urandom);
      end
    endtask

    static task automatic ring_wait_packet(input int timeout, output bit got);
      got = 0;
      for (int t = 0; t < timeout && rx_header.size() == 0; t++)
        @(posedge clk_ring);
      got = rx_header.size() > 0;
    endtask

    static task automatic ring_flush(input string what);
      while (rx_header.size() > 0) begin
        fail($sformatf("%s: unexpected ring packet %h", what, rx_header[0]));
        void'(rx_header.pop_front());
        void'(rx_data.pop_front());
        void'(rx_cycle.pop_front());
      end
    endtask

    static task automatic ring_transfer(input logic [15:0] header, input logic [63:0] data,
                                        output logic [15:0] reply_header, output logic [63:0] reply_data,
                                        output bit got, output longint reply_cycle, input int timeout = 400);
      ring_flush("before a transfer");
      ring_put(header, data);
      ring_wait_packet(timeout, got);
      reply_header = 'x;
      reply_data   = 'x;
      reply_cycle  = -1;
      if (got) begin
        reply_header = rx_header.pop_front();
        reply_data   = rx_data.pop_front();
        reply_cycle  = rx_cycle.pop_front();
      end
    endtask

    // register accesses at hop 0, with the checks that every response gets
    static task automatic reg_access(input bit write, input logic [7:0] address, input logic [63:0] data,
                                     output logic [63:0] value, output bit error, output bit got,
                                     input bit broadcast = 0);
      logic [15:0] header;
      logic [15:0] reply;
      longint      when;
      header = header_of(0, broadcast, write, 0, 0, address);
      if (!write)
        data = {$urandom, $urandom};
      ring_transfer(header, data, reply, value, got, when);
      error = 0;
      if (!got)
        return;
      error = reply[12];
      if (broadcast) begin
        if ({reply[15:13], reply[11:0]} !== {header[15:13], header[11:0]})
          fail($sformatf("broadcast 0x%02h: header came back as %h", address, reply));
      end else if ({reply[15:13], reply[11:0]} !== {1'b1, 1'b0, write, header[11:0]}) begin
        fail($sformatf("access to 0x%02h: response header %h", address, reply));
      end
      if (write && value !== data)
        fail($sformatf("write of 0x%02h: response data %h, written %h", address, value, data));
      if (!write && !broadcast && !error && address != DICT_WORD && value[63:16] !== 48'h0)
        fail($sformatf("read of 0x%02h: response bits 63:16 are %h", address, value[63:16]));
      if (!write && !broadcast && error && value !== 64'h0)
        fail($sformatf("refused read of 0x%02h returned data %h", address, value));
    endtask

    static task automatic write_reg(input logic [7:0] address, input logic [15:0] value, input bit expect_error,
                                    input string what);
      logic [63:0] reply;
      bit error;
      bit got;
      if (address == CONTROL)
        run_changing = 1;
      if (address == HALO_WINDOW)
        window_changing = 1;
      reg_access(1, address, {48'h0, value}, reply, error, got);
      window_changing = 0;
      if (!got)
        fail($sformatf("%s: no response to a write of 0x%02h", what, address));
      else if (error !== expect_error)
        fail($sformatf("%s: write of %h to 0x%02h answered with error %0d", what, value, address, error));
      if (got && !error) begin
        if (address == CONTROL)
          run_set = value[0];
        if (address == HALO_WINDOW)
          window = value[1:0];
        if (address == DICT_ADDRESS)
          dict_pointer = value[11:0];
      end
      if (got && error && expect_error && refusal_counts(address))
        expect_refused++;
      if (address == CONTROL) begin
        repeat (4) @(posedge clk_core);
        run_changed_cycle = cycle;
        run_changing = 0;
      end
    endtask

    static task automatic read_reg(input logic [7:0] address, output logic [15:0] value, input bit expect_error,
                                   input string what);
      logic [63:0] reply;
      bit error;
      bit got;
      reg_access(0, address, 64'h0, reply, error, got);
      value = reply[15:0];
      if (!got)
        fail($sformatf("%s: no response to a read of 0x%02h", what, address));
      else if (error !== expect_error)
        fail($sformatf("%s: read of 0x%02h answered with error %0d", what, address, error));
      if (got && error && expect_error && address == DICT_WORD)
        expect_refused++;
    endtask

    static task automatic check_reg(input logic [7:0] address, input logic [15:0] want, input logic [15:0] mask,
                                    input string what);
      logic [15:0] value;
      read_reg(address, value, 0, what);
      if ((value & mask) !== (want & mask))
        fail($sformatf("%s: register 0x%02h reads %h, expected %h (mask %h)", what, address, value, want, mask));
    endtask

    static task automatic read_counter(input logic [7:0] address, output logic [31:0] value, input string what);
      logic [15:0] low;
      logic [15:0] high;
      read_reg(address, low, 0, what);
      read_reg(address + 1, high, 0, what);
      value = {high, low};
    endtask

    static task automatic check_counter(input logic [7:0] address, input int want, input string what);
      logic [31:0] value;
      read_counter(address, value, what);
      if (value !== 32'(want))
        fail($sformatf("%s: counter 0x%02h reads %0d, expected %0d", what, address, value, want));
    endtask

    static task automatic set_run(input bit on, input string what = "run");
      write_reg(CONTROL, {15'h0, on}, 0, what);
    endtask

    static task automatic audit(input string what);
      check_counter(EVENT_COUNT, expect_events, {what, ", EVENT_COUNT"});
      check_counter(FRAMING_ERRORS, expect_framing, {what, ", FRAMING_ERRORS"});
      check_counter(REFUSED, expect_refused, {what, ", REFUSED"});
      check_counter(HALO_W_MISSING, expect_w_missing, {what, ", HALO_W_MISSING"});
      check_counter(HALO_E_MISSING, expect_e_missing, {what, ", HALO_E_MISSING"});
      check_reg(LATENCY_LAST, 16'(last_latency), 16'hffff, {what, ", LATENCY_LAST"});
      check_reg(LATENCY_MAX, 16'(max_latency), 16'hffff, {what, ", LATENCY_MAX"});
    endtask

    // STATUS when nothing is in flight
    static task automatic check_quiet_status(input string what);
      logic [15:0] want;
      want = 16'h0;
      want[DISCARDING] = loader_discarding;
      want[IDLE] = 1'b1;
      check_reg(STATUS, want, 16'hffff, what);
    endtask

    // dictionary words
    static task automatic write_word(input int pointer, input logic [63:0] word, input bit broadcast,
                                     input bit retry, input string what);
      logic [63:0] reply;
      bit error;
      bit got;
      int tries;
      if (pointer != dict_pointer)
        write_reg(DICT_ADDRESS, 16'(pointer), 0, what);
      tries = 0;
      do begin
        reg_access(1, DICT_WORD, word, reply, error, got, broadcast);
        tries++;
        if (!got) begin
          fail($sformatf("%s: no response to a dictionary write", what));
          return;
        end
        if (error)
          expect_refused++;
      end while (error && retry && tries < 40);
      if (error) begin
        fail($sformatf("%s: dictionary write at %03h refused", what, pointer));
      end else begin
        shadow[pointer] = word;
        dict_pointer = (pointer + 1) % 4096;
      end
    endtask

    static task automatic read_word(input int pointer, output logic [63:0] word, input string what);
      logic [63:0] reply;
      bit error;
      bit got;
      if (pointer != dict_pointer)
        write_reg(DICT_ADDRESS, 16'(pointer), 0, what);
      reg_access(0, DICT_WORD, 64'h0, reply, error, got);
      word = reply;
      if (!got)
        fail($sformatf("%s: no response to a dictionary read", what));
      else if (error) begin
        fail($sformatf("%s: dictionary read at %03h refused", what, pointer));
        expect_refused++;
      end
      else
        dict_pointer = (pointer + 1) % 4096;
    endtask

    static task automatic check_word(input int pointer, input logic [63:0] want, input string what);
      logic [63:0] word;
      read_word(pointer, word, what);
      if (word !== want)
        fail($sformatf("%s: SRAM %0d address %0d reads %h, expected %h", what, pointer >> 8,
                       pointer & 255, word, want));
    endtask

    static task automatic clear_dictionary(input string what);
      logic [15:0] status;
      int polls;
      write_reg(CONTROL, 16'h0002, 0, what);
      read_reg(STATUS, status, 0, what);
      if (!status[CLEAR_BUSY])
        fail($sformatf("%s: STATUS %h just after a clear, busy bit low", what, status));
      polls = 0;
      while (status[CLEAR_BUSY] && polls < 200) begin
        read_reg(STATUS, status, 0, what);
        polls++;
      end
      if (status[CLEAR_BUSY])
        fail($sformatf("%s: clear never finished", what));
      for (int p = 0; p < 4096; p++)
        shadow[p] = 64'h0;
    endtask

    static task automatic load_dictionary(input bit broadcast, input string what);
      clear_dictionary(what);
      for (int l = 0; l < line_count; l++)
        write_word(int'(dict_line[l][75:64]), dict_line[l][63:0], broadcast, 0, what);
      info($sformatf("%s: %0d dictionary words written", what, line_count));
    endtask

    // common steps
    static task automatic wait_core(input int count);
      repeat (count) @(posedge clk_core);
    endtask

    static task automatic wait_ring(input int count);
      repeat (count) @(posedge clk_ring);
    endtask

    static task automatic wait_drained(input string what, input int limit = 200000);
      int waited;
      waited = 0;
      while ((source_pending() > 0 || track_queue.size() > 0 || halo_queue.size() > 0) && waited < limit) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("%s: %0d beats still offered, %0d events not sent", what, source_pending(),
                       track_queue.size()));
      wait_core(8);
    endtask

    static task automatic start_run();
      rst_core_n = 1'b0;
      rst_ring_n = 1'b0;
      node_rst_n = 1'b0;
      neighbour_rst_n = 1'b0;
      clear_slots();
      wait_core(40);
      #0.31;
      rst_core_n = 1'b1;
      neighbour_rst_n = 1'b1;
      wait_ring(3);
      #0.23;
      rst_ring_n = 1'b1;
      node_rst_n = 1'b1;
      wait_ring(3);
    endtask

    static task automatic core_reset(input real width);
      @(negedge clk_core);
      #0.21;
      rst_core_n = 1'b0;
      #(width);
      rst_core_n = 1'b1;
    endtask

    static task automatic finish_run();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
      $finish;
    endtask

    static task automatic at_negedge();
      @(negedge clk_core);
    endtask

    // sustained workload: pix_valid held high, dense dictionary
    static task automatic sustained_reads();
      logic [15:0] value;
      logic [15:0] status;
      int prior;
      int after;
      int round;
      round = 0;
      while (!drained) begin
        prior = expect_events;
        read_reg(EVENT_COUNT, value, 0, "EVENT_COUNT while streaming");
        after = expect_events;
        if (value < 16'(prior) || value > 16'(after))
          fail($sformatf("EVENT_COUNT read %0d while %0d to %0d events were sent", value, prior, after));
        read_reg(EVENT_COUNT + 1, value, 0, "EVENT_COUNT high half");
        if (value !== 16'h0)
          fail($sformatf("EVENT_COUNT high half %0d", value));
        prior = max_latency;
        read_reg(LATENCY_MAX, value, 0, "LATENCY_MAX while streaming");
        if (value < 16'(prior) || value > 16'(max_latency))
          fail($sformatf("LATENCY_MAX read %0d, bench saw %0d to %0d", value, prior, max_latency));
        prior = expect_events;
        read_reg(LATENCY_LAST, value, 0, "LATENCY_LAST while streaming");
        if (prior == expect_events && value !== 16'(last_latency))
          fail($sformatf("LATENCY_LAST read %0d, last event took %0d", value, last_latency));
        prior = source_pending();
        read_reg(STATUS, status, 0, "STATUS while streaming");
        if (prior > 3 && source_pending() > 3
            && (!status[SWEEP_RUNNING] || status[IDLE] || status[CLEAR_BUSY]))
          fail($sformatf("STATUS %h while events stream", status));
        if (round % 3 == 1 && source_pending() > 6) begin
          reg_access_refused_write();
          write_reg(CONTROL, 16'h0002, 1, "clear while running");
          read_reg(DICT_WORD, value, 1, "dictionary read while running");
        end
        round++;
      end
    endtask

    static task automatic reg_access_refused_write();
      logic [63:0] reply;
      bit error;
      bit got;
      reg_access(1, DICT_WORD, 64'hdead_beef_0bad_cafe, reply, error, got);
      if (!got)
        fail("dictionary write while running: no response");
      else if (!error)
        fail("dictionary write while running was not refused");
      else
        expect_refused++;
    endtask

    static task automatic run_workload();
      longint first;
      longint last;
      int     total;
      logic [15:0] value;
      load_case("workload");
      start_run();
      load_dictionary(1, "workload dictionary");
      halo_style = LOCKSTEP;
      join_neighbours();
      neighbour_run = 1;
      for (int i = 0; i < event_count; i++)
        push_event(i);
      $display("FIGURE sustained_start_ns %0d", longint'($realtime));
      drained = 0;
      fork
        begin
          set_run(1, "workload start");
          wait_drained("workload");
          drained = 1;
        end
        begin
          wait (run_set);
          sustained_reads();
        end
      join
      $display("FIGURE sustained_end_ns %0d", longint'($realtime));
      at_negedge();
      neighbour_run = 0;
      neighbours_joined = 0;
      if (west_sweeps != event_count || east_sweeps != event_count)
        fail($sformatf("workload: the neighbours swept %0d and %0d events, %0d were sent", west_sweeps, east_sweeps,
                       event_count));

      total = event_count;
      if (sequence_count != total) begin
        fail($sformatf("workload: %0d events taken, %0d offered", sequence_count, total));
      end else begin
        for (int s = 1; s < total; s++) begin
          if (sequence_out_cycle[s] - sequence_out_cycle[s - 1] != EVENT_PERIOD)
            fail($sformatf("workload: events %0d and %0d sent %0d cycles apart", s - 1, s,
                           sequence_out_cycle[s] - sequence_out_cycle[s - 1]));
          if (sequence_send_cycle[s] - sequence_send_cycle[s - 1] != EVENT_PERIOD)
            fail($sformatf("workload: halo sends %0d and %0d are %0d cycles apart", s - 1, s,
                           sequence_send_cycle[s] - sequence_send_cycle[s - 1]));
        end
        first = sequence_out_cycle[0];
        last  = sequence_out_cycle[total - 1];
        $display("FIGURE cycles_per_event %0d", (last - first) / (total - 1));
        $display("FIGURE latency_cycles %0d", worst_latency);
        if (late_starts != 0)
          fail($sformatf("workload: %0d sweeps started late with a registered source", late_starts));
        info($sformatf("workload: first event %0d cycles, later events %0d cycles", sequence_latency[0],
                       sequence_latency[total - 1]));
      end

      // the refused writes left the dictionary and its address alone
      check_reg(DICT_ADDRESS, 16'(dict_pointer), 16'hffff, "DICT_ADDRESS after refused accesses");
      set_run(0, "workload stop");
      check_word(int'(dict_line[line_count - 1][75:64]), dict_line[line_count - 1][63:0],
                 "last word after refused writes");
      check_quiet_status("workload end");
      audit("workload end");
    endtask

    // paced events off the 256-cycle grid, idle cycles inside events, halo present and absent
    static task automatic run_paced();
      int offsets [0:23] = '{-20, 20, -13, 0, 7, -20, -20, 3, 20, -1, 1, -8,
                             15, -20, 0, 11, -5, 20, -17, 6, 19, -3, 9, -11};
      longint base;
      int     count;
      logic [15:0] value;
      load_case("basic");
      start_run();
      noise_pins = 1;
      load_dictionary(0, "paced dictionary");
      halo_style = REACTIVE;
      set_run(1, "paced start");
      wait_core(20);
      base  = cycle + 40;
      count = 2 * event_count;
      for (int i = 0; i < count; i++)
        push_event(i % event_count, base + EVENT_PERIOD * i + offsets[i % 24], (i % 4 == 2) ? 1 + i % 3 : 0);
      wait_core(EVENT_PERIOD * 3);
      read_reg(DICT_WORD, value, 1, "dictionary read while running");
      wait_drained("paced");
      info($sformatf("paced: %0d events, worst latency %0d cycles", sequence_count, worst_latency));
      if (sequence_count != count)
        fail($sformatf("paced: %0d events taken, %0d offered", sequence_count, count));
      set_run(0, "paced stop");
      check_quiet_status("paced end");
      audit("paced end");
    endtask

    // framing: core reset at each beat position, misplaced and missing pix_last
    static task automatic send_one(input int index, input logic [2:0] lasts = 3'b100);
      push_event(index, 0, 0, lasts);
      wait_drained($sformatf("event %0d", index));
    endtask

    static task automatic lone_lasts(input int count);
      for (int n = 0; n < count; n++) begin
        while (source_pending() > 1000)
          @(posedge clk_core);
        push_lone_last();
      end
      wait_drained($sformatf("%0d lone pix_last beats", count));
    endtask

    static task automatic reset_and_resume(input string what);
      core_reset(20.0);
      check_quiet_status({what, ": first ring access after the core reset"});
      check_reg(CONTROL, 16'h0, 16'hffff, {what, ": CONTROL after the core reset"});
      check_reg(HALO_WINDOW, 16'h1, 16'hffff, {what, ": HALO_WINDOW after the core reset"});
      set_run(1, {what, ": restart"});
    endtask

    // the last event taken was the given one, with the given framing errors since the reset
    static task automatic expect_taken(input int index, input int framing, input string what);
      if (sequence_count == 0 || sequence_case[(sequence_count - 1) % MAX_SEQUENCE] != index)
        fail($sformatf("%s: event %0d was not taken whole", what, index));
      if (expect_framing != framing)
        fail($sformatf("bench: %s: the loader model counts %0d framing errors, not %0d", what, expect_framing,
                       framing));
      check_counter(FRAMING_ERRORS, framing, {what, ", FRAMING_ERRORS"});
    endtask

    static task automatic reset_after_beats(input int index, input int beats, input string what);
      int target;
      // the later beats wait 30 cycles, so that the reset comes before the next one is taken
      target = source_tail + beats;
      push_event(index, 0, 30);
      while (source_head < target)
        @(posedge clk_core);
      if (source_head != target)
        fail($sformatf("bench: %s: %0d beats taken before the reset", what, source_head + beats - target));
      reset_and_resume(what);
    endtask

    static task automatic run_framing();
      int     taken;
      longint done;
      load_case("basic");
      start_run();
      load_dictionary(0, "framing dictionary");
      halo_style = LOCKSTEP;
      set_run(1, "framing start");
      send_one(0);
      send_one(1);

      // a reset with the source idle: the first event after it is taken whole
      reset_and_resume("reset with the source idle");
      send_one(0);
      expect_taken(0, 0, "first event after a reset with the source idle");

      // an event queued during the reset waits for run, then is taken whole
      fork
        core_reset(20.0);
        begin
          #4.0;
          push_event(2);
        end
      join
      check_quiet_status("reset between events: first ring access");
      wait_core(20);
      if (source_pending() != 3)
        fail("a beat was taken while run was clear after a core reset");
      set_run(1, "reset between events: restart");
      wait_drained("event 2 after the reset");
      expect_taken(2, 0, "event queued during a reset");
      send_one(3);

      // With one or two beats taken, the rest of the event ends early and counts one framing
      // error, and the next event is taken whole. With all three taken nothing is left over.
      reset_after_beats(4, 1, "reset after beat 0");
      send_one(5);
      expect_taken(5, 1, "event after the tail of a reset after beat 0");
      reset_after_beats(6, 2, "reset after beat 1");
      send_one(7);
      expect_taken(7, 1, "event after the tail of a reset after beat 1");
      reset_after_beats(8, 3, "reset after beat 2");
      push_event(9);
      send_one(10);
      expect_taken(10, 0, "events after a reset after beat 2");

      // an event that ends on its second beat drops only itself
      push_event(16, 0, 0, 3'b010, 2);
      send_one(17);
      expect_taken(17, 1, "event after one that ended on its second beat");

      // in the sweep, and just before and at the output
      for (int k = 0; k < 3; k++) begin
        taken = sequence_count;
        push_event(11 + k);
        while (sequence_count == taken)
          @(posedge clk_core);
        done = cycle;
        if (k == 0)
          wait_core(100);
        else
          while (cycle < done + last_latency - 3 + k)
            @(posedge clk_core);
        reset_and_resume($sformatf("reset late in event %0d", 11 + k));
        push_event(14);
        send_one(15);
      end

      // pix_last on beat 1, on beat 0, missing, and a lone pix_last
      send_one(16, 3'b010);
      send_one(17);
      send_one(18);
      send_one(19, 3'b001);
      send_one(20);
      send_one(21);
      send_one(22, 3'b000);
      send_one(23);
      send_one(0);
      push_lone_last();
      send_one(1);
      info($sformatf("framing: %0d framing errors expected since the last reset", expect_framing));

      // a counter past 16 bits, one framing error a cycle: the high half reads as the last
      // low-half read captured it
      lone_lasts(16'hfff0 - expect_framing + int'(loader_discarding));
      check_reg(FRAMING_ERRORS, 16'hfff0, 16'hffff, "FRAMING_ERRORS low half before the carry");
      lone_lasts(32);
      check_reg(FRAMING_ERRORS + 1, 16'h0, 16'hffff, "FRAMING_ERRORS high half captured before the carry");
      check_counter(FRAMING_ERRORS, expect_framing, "FRAMING_ERRORS after the carry");
      if (expect_framing != 32'h1_0010)
        fail($sformatf("bench: %0d framing errors expected after the carry", expect_framing));
      set_run(0, "framing stop");
      check_quiet_status("framing end");
      audit("framing end");
    endtask

    // halo: neighbour early, late and absent, for every window setting
    static task automatic run_halo();
      int windows [0:3] = '{1, 0, 2, 3};
      int prior;
      load_case("halo");
      start_run();
      load_dictionary(0, "halo dictionary");
      halo_style = SHIFTED;
      check_reg(HALO_WINDOW, 16'h1, 16'hffff, "HALO_WINDOW after reset");
      set_run(1, "halo start");
      for (int k = 0; k < 4; k++) begin
        if (windows[k] != window) begin
          write_reg(HALO_WINDOW, 16'(windows[k]), 0, "HALO_WINDOW");
          check_reg(HALO_WINDOW, 16'(windows[k]), 16'hffff, "HALO_WINDOW read back");
        end
        prior = worst_latency;
        worst_latency = 0;
        for (int i = 0; i < event_count; i++) begin
          push_event(i);
          wait_drained($sformatf("halo event %0d, window %0d", i, windows[k]));
        end
        info($sformatf("halo: window %0d, worst latency %0d cycles", windows[k], worst_latency));
        if (prior > worst_latency)
          worst_latency = prior;
      end
      // a window written during a sweep applies to that event
      halo_style = LOCKSTEP;
      write_reg(HALO_WINDOW, 16'h0, 0, "HALO_WINDOW 0");
      for (int k = 0; k < 2; k++) begin
        int taken;
        taken = sequence_count;
        push_event(k);
        while (sequence_count == taken)
          @(posedge clk_core);
        write_reg(HALO_WINDOW, 16'(3 - 3 * k), 0, "HALO_WINDOW during a sweep");
        wait_drained("window written during a sweep");
        if (last_latency != LATENCY_BASE + 3 - 3 * k)
          fail($sformatf("window written during a sweep: latency %0d", last_latency));
      end
      set_run(0, "halo stop");
      check_quiet_status("halo end");
      audit("halo end");
    endtask

    // restart: a same-cycle source, then slices whose run bits are set 1,000 cycles apart
    static task automatic hold_offered(input string what);
      int head;
      head = source_head;
      wait_core(300);
      if (source_head != head)
        fail($sformatf("%s: a beat was taken while stopped", what));
    endtask

    // events first to first + count - 1, offered back to back: 256 cycles apart, and every sweep
    // after the first started late by the given number of cycles
    static task automatic check_train(input int first, input int count, input int late, input string what);
      int serial;
      int previous;
      int start_late;
      if (sequence_count - first != count) begin
        fail($sformatf("%s: %0d events taken, %0d offered", what, sequence_count - first, count));
        return;
      end
      for (int s = first; s < first + count; s++) begin
        serial = s % MAX_SEQUENCE;
        start_late = int'(sequence_start_cycle[serial] - sequence_last_cycle[serial]) - SWEEP_DELAY;
        if (start_late != (s == first ? 0 : late))
          fail($sformatf("%s: event %0d took its last beat %0d cycles before its sweep", what, s - first,
                         sequence_start_cycle[serial] - sequence_last_cycle[serial]));
        if (sequence_latency[serial] != LATENCY_BASE + serial_window[serial] + start_late)
          fail($sformatf("%s: event %0d latency %0d", what, s - first, sequence_latency[serial]));
        if (s > first) begin
          previous = (s - 1) % MAX_SEQUENCE;
          if (sequence_out_cycle[serial] - sequence_out_cycle[previous] != EVENT_PERIOD)
            fail($sformatf("%s: events %0d and %0d sent %0d cycles apart", what, s - first - 1, s - first,
                           sequence_out_cycle[serial] - sequence_out_cycle[previous]));
        end
      end
      info($sformatf("%s: %0d events, %0d cycles apart, latency %0d for the first and %0d for the last", what,
                     count, (sequence_out_cycle[(first + count - 1) % MAX_SEQUENCE]
                             - sequence_out_cycle[first % MAX_SEQUENCE]) / (count - 1),
                     sequence_latency[first % MAX_SEQUENCE], sequence_latency[(first + count - 1) % MAX_SEQUENCE]));
    endtask

    // both neighbour models, fresh from a reset, on the same source as the design
    static task automatic join_neighbours();
      at_negedge();
      neighbour_run = 0;
      neighbour_rst_n = 1'b0;
      wait_core(3);
      at_negedge();
      neighbour_rst_n = 1'b1;
      neighbours_joined = 1;
      joined_serial = sequence_count;
      west_sweeps = 0;
      east_sweeps = 0;
    endtask

    static task automatic run_restart();
      int both [$];
      int first;
      int head;
      load_case("basic");
      start_run();
      load_dictionary(0, "restart dictionary");
      halo_style = LOCKSTEP;

      // A same-cycle source holds pix_valid high before run is set. Each later event is taken from
      // address 250 of the running sweep, so its sweep starts one cycle late.
      same_cycle_source = 1;
      first = sequence_count;
      for (int i = 0; i < 8; i++)
        push_event(i);
      hold_offered("before the first run");
      set_run(1, "run under pix_valid");
      wait_drained("same-cycle source");
      same_cycle_source = 0;
      check_train(first, 8, 1, "same-cycle source");
      set_run(0, "stop");

      // Both neighbours run from our core reset, and our run bit is set 1,000 cycles later. Only
      // events with both neighbour tracks are sent, so that no strobe is missing.
      for (int i = 0; i < event_count; i++)
        if (halo_line[i][49] && halo_line[i][24])
          both.push_back(i);
      if (both.size() == 0) begin
        fail("bench: no event of the case has both neighbour tracks");
        return;
      end
      core_reset(20.0);
      join_neighbours();
      neighbour_run = 1;
      first = sequence_count;
      for (int k = 0; k < 8; k++)
        push_event(both[k % both.size()]);
      head = source_head;
      wait_core(1000);
      if (source_head != head)
        fail("neighbours first: a beat was taken before our run bit was set");
      set_run(1, "our run bit 1,000 cycles after the neighbours'");
      wait_drained("neighbours first");
      check_train(first, 8, 0, "neighbours first");
      check_counter(HALO_W_MISSING, 0, "neighbours first, HALO_W_MISSING");
      check_counter(HALO_E_MISSING, 0, "neighbours first, HALO_E_MISSING");

      // the other way round
      set_run(0, "stop again");
      at_negedge();
      neighbour_run = 0;
      wait_core(10);
      set_run(1, "our run bit first");
      first = sequence_count;
      for (int k = 0; k < 8; k++)
        push_event(both[(k + 3) % both.size()]);
      head = source_head;
      wait_core(1000);
      if (source_head != head)
        fail("our run bit first: a beat was taken before the neighbours ran");
      at_negedge();
      neighbour_run = 1;
      wait_drained("our run bit first");
      check_train(first, 8, 0, "our run bit first");
      check_counter(HALO_W_MISSING, 0, "our run bit first, HALO_W_MISSING");
      check_counter(HALO_E_MISSING, 0, "our run bit first, HALO_E_MISSING");
      if (west_sweeps != 16 || east_sweeps != 16)
        fail($sformatf("the neighbours swept %0d and %0d events, 16 were sent", west_sweeps, east_sweeps));

      set_run(0, "restart stop");
      at_negedge();
      neighbour_run = 0;
      neighbours_joined = 0;
      check_quiet_status("restart end");
      audit("restart end");
    endtask

    // dictionary: long idle, writes right after a clear, overwrite and read back
    static task automatic run_dictionary();
      int pointer;
      int refusals;
      bit seen [0:4095];
      load_case("dictionary");
      start_run();
      for (int p = 0; p < 4096; p++)
        seen[p] = 0;

      // long idle, then the first accesses; the first write goes straight after the clear
      wait_core(10000);
      write_reg(DICT_ADDRESS, 16'(dict_line[0][75:64]), 0, "first address");
      write_reg(CONTROL, 16'h0002, 0, "clear");
      for (int p = 0; p < 4096; p++)
        shadow[p] = 64'h0;
      refusals = expect_refused;
      for (int l = 0; l < line_count; l++) begin
        pointer = int'(dict_line[l][75:64]);
        write_word(pointer, dict_line[l][63:0], 0, 1, $sformatf("dictionary line %0d", l));
        if (l == 0)
          check_reg(DICT_ADDRESS, 16'((pointer + 1) % 4096), 16'hffff, "DICT_ADDRESS after the first write");
        if (seen[pointer])
          check_word(pointer, dict_line[l][63:0], $sformatf("overwritten word, line %0d", l));
        seen[pointer] = 1;
      end
      info($sformatf("dictionary: %0d writes refused while the clear ran", expect_refused - refusals));

      // every written word and its unwritten neighbours
      for (int p = 0; p < 12 * 256; p++) begin
        if (seen[p])
          check_word(p, shadow[p], "read back");
        else if ((p < 12 * 256 - 1 && seen[p + 1]) || (p > 0 && seen[p - 1]))
          check_word(p, 64'h0, "cleared word");
      end

      halo_style = LOCKSTEP;
      set_run(1, "dictionary events");
      for (int i = 0; i < event_count; i++)
        push_event(i);
      wait_drained("dictionary events");

      // a sweep right after a write to each SRAM, then every SRAM read back
      for (int r = 0; r < 12; r++) begin
        set_run(0, "stop for one write");
        write_word(256 * r + 128, shadow[256 * r + 128], 0, 0, $sformatf("rewrite in SRAM %0d", r));
        set_run(1, "sweep after a write");
        push_event(r);
        wait_drained($sformatf("event after a write to SRAM %0d", r));
      end
      set_run(0, "dictionary stop");
      for (int p = 0; p < 12 * 256; p++)
        if (seen[p])
          check_word(p, shadow[p], "read back after the sweeps");
      check_quiet_status("dictionary end");
      audit("dictionary end");
    endtask

    // ties and clones: back to back, then paced
    static task automatic run_case_twice(input string name);
      longint base;
      int     first;
      load_case(name);
      start_run();
      load_dictionary(0, {name, " dictionary"});
      halo_style = LOCKSTEP;
      set_run(1, {name, " start"});
      first = sequence_count;
      for (int i = 0; i < event_count; i++)
        push_event(i);
      wait_drained({name, " back to back"});
      base = cycle + 10;
      for (int i = 0; i < event_count; i++)
        push_event(i, base + 300 * i);
      wait_drained({name, " paced"});
      if (sequence_count - first != 2 * event_count)
        fail($sformatf("%s: %0d events taken, %0d offered", name, sequence_count - first, 2 * event_count));
      set_run(0, {name, " stop"});
      check_quiet_status({name, " end"});
      audit({name, " end"});
    endtask

    // select sweep: every lane of every cell decides a track, one group of steps at a time
    static task automatic run_selects();
      int first;
      int found;
      start_run();
      case_name = "select sweep";
      make_select_case();
      halo_style = LOCKSTEP;
      first = sequence_count;
      found = 0;
      for (int g = 0; g < STEP_GROUPS; g++) begin
        clear_dictionary("select dictionary");
        for (int l = group_line_start[g]; l < group_line_start[g + 1]; l++)
          write_word(int'(dict_line[l][75:64]), dict_line[l][63:0], 0, 0, "select dictionary");
        found += expect_select_group(g);
        set_run(1, "select sweep");
        for (int e = group_event_start[g]; e < group_event_start[g + 1]; e++) begin
          while (source_pending() > SOURCE_DEPTH - 3)
            @(posedge clk_core);
          push_event(e);
        end
        wait_drained("select sweep", EVENT_PERIOD * (group_event_start[g + 1] - group_event_start[g]) + 10000);
        set_run(0, "select sweep stop");
      end
      info($sformatf("select sweep: %0d words, %0d events, %0d of %0d cells with a track", line_count,
                     event_count, found, CELLS * event_count));
      if (sequence_count - first != event_count)
        fail($sformatf("select sweep: %0d events taken, %0d offered", sequence_count - first, event_count));
      check_quiet_status("select sweep end");
      audit("select sweep end");
    endtask

    // ring: hops, broadcast, cut packets, full-rate bursts, two nodes
    static task automatic expect_pass(input logic [15:0] header, input logic [63:0] data, input logic [15:0] want,
                                      input int delay, input string what);
      logic [15:0] reply;
      logic [63:0] value;
      bit          got;
      longint      when;
      ring_transfer(header, data, reply, value, got, when, 100);
      if (!got) begin
        fail($sformatf("%s: nothing came back", what));
      end else begin
        if (reply !== want)
          fail($sformatf("%s: header %h came back as %h, expected %h", what, header, reply, want));
        if (value !== data)
          fail($sformatf("%s: data %h came back as %h", what, data, value));
        if (when - tx_cycle != delay)
          fail($sformatf("%s: came back %0d ring cycles after it was sent, expected %0d", what,
                         when - tx_cycle, delay));
      end
    endtask

    static task automatic send_burst(input int count, input int expect_back, input int timeout, output int back);
      ring_flush("before a burst");
      for (int j = 0; j < count; j++) begin
        ring_put(burst_header[j], burst_data[j]);
        burst_cycle[j] = tx_cycle;
      end
      back = 0;
      for (int t = 0; t < timeout && back < expect_back; t++) begin
        @(posedge clk_ring);
        while (rx_header.size() > 0 && back < 16) begin
          got_header[back] = rx_header.pop_front();
          got_data[back]   = rx_data.pop_front();
          got_cycle[back]  = rx_cycle.pop_front();
          back++;
        end
      end
      wait_ring(20);
      ring_flush("after a burst");
    endtask

    static task automatic full_rate_writes(input bit broadcast, input int pointer, input string what);
      int back;
      int j;
      int performed;
      logic [63:0] old_words [0:1];
      old_words[0] = {16'h5a5a, 16'(pointer), $urandom};
      old_words[1] = {16'ha5a5, 16'(pointer), $urandom};
      write_word(pointer, old_words[0], 0, 0, what);
      write_word(pointer + 1, old_words[1], 0, 0, what);
      write_reg(DICT_ADDRESS, 16'(pointer), 0, what);
      for (int b = 0; b < 6; b++) begin
        burst_header[b] = header_of(0, broadcast, 1, 0, 0, DICT_WORD);
        burst_data[b]   = {8'hb0 + 8'(b), 8'(pointer), 16'(b), $urandom};
      end
      send_burst(6, 6, 400, back);
      if (back != 6)
        fail($sformatf("%s: %0d of 6 packets came back", what, back));
      performed = 0;
      for (int r = 0; r < back; r++) begin
        j = burst_index(6, got_data[r]);
        if (j < 0) begin
          fail($sformatf("%s: a packet came back with data %h", what, got_data[r]));
        end else if (j == 0) begin
          performed++;
          if (got_header[r] !== (broadcast ? burst_header[0] : burst_header[0] | 16'h8000))
            fail($sformatf("%s: first packet came back as %h", what, got_header[r]));
        end else begin
          if (got_header[r] !== (broadcast ? burst_header[j] | 16'h1000 : burst_header[j] | 16'h9000))
            fail($sformatf("%s: packet %0d, sent to a busy node, came back as %h", what, j, got_header[r]));
        end
      end
      if (performed != 1)
        fail($sformatf("%s: the first packet came back %0d times", what, performed));
      dict_pointer = (pointer + 1) % 4096;
      shadow[pointer] = burst_data[0];
      shadow[pointer + 1] = old_words[1];
      check_reg(DICT_ADDRESS, 16'(pointer + 1), 16'hffff, {what, ": DICT_ADDRESS"});
      check_word(pointer, burst_data[0], {what, ": performed word"});
      check_word(pointer + 1, old_words[1], {what, ": word after it"});
    endtask

    static task automatic run_ring();
      logic [15:0] header;
      logic [63:0] data;
      logic [63:0] value;
      logic [15:0] reply;
      logic [15:0] read_value;
      bit          error;
      bit          got;
      int          back;
      int          performed;
      load_case("basic");
      start_run();

      // ordinary accesses
      write_reg(HALO_WINDOW, 16'h2, 0, "HALO_WINDOW");
      check_reg(HALO_WINDOW, 16'h2, 16'hffff, "HALO_WINDOW");

      // requests for nodes further on, responses and broadcast reads pass five cycles later
      foreach (burst_cycle[h]) begin
        int hops;
        hops = (h < 4) ? h + 1 : 15 - h;
        if (hops < 1)
          continue;
        header = header_of(0, 0, h % 2, 0, hops, HALO_WINDOW);
        data   = {$urandom, $urandom};
        expect_pass(header, data, header - 16'h0100, 5, $sformatf("request with hop count %0d", hops));
      end
      check_reg(HALO_WINDOW, 16'h2, 16'hffff, "HALO_WINDOW after passed writes");
      header = header_of(1, 0, 0, 0, 0, STATUS);
      expect_pass(header, {$urandom, $urandom}, header, 5, "response");
      header = header_of(1, 0, 1, 1, 3, CONTROL);
      expect_pass(header, {$urandom, $urandom}, header, 5, "response with error");
      header = header_of(0, 1, 0, 0, 0, HALO_WINDOW);
      expect_pass(header, {$urandom, $urandom}, header | 16'h1000, 5, "broadcast read");
      check_reg(CONTROL, 16'h0, 16'hffff, "CONTROL after passed packets");

      // broadcast writes are performed
      reg_access(1, HALO_WINDOW, 64'h1, value, error, got, 1);
      if (!got || error)
        fail("broadcast write of HALO_WINDOW failed");
      window = 1;
      check_reg(HALO_WINDOW, 16'h1, 16'hffff, "HALO_WINDOW after a broadcast write");
      reg_access(1, 8'h03, 64'h1, value, error, got, 1);
      if (!got || !error)
        fail("broadcast write to an unknown address came back without the error bit");

      // a packet cut short is dropped
      for (int words = 1; words < 5; words++) begin
        ring_flush("before a cut packet");
        ring_put(header_of(0, 0, 1, 0, 0, HALO_WINDOW), 64'h3, words);
        wait_ring(40);
        if (rx_header.size() != 0)
          fail($sformatf("a packet of %0d words came back", words));
        ring_flush("after a cut packet");
      end
      check_reg(HALO_WINDOW, 16'h1, 16'hffff, "HALO_WINDOW after cut packets");

      // words that follow a packet without a low cycle are dropped
      for (int extra = 2; extra <= 5; extra += 3) begin
        logic [15:0] reply_header;
        ring_flush("before a long burst");
        ring_put(header_of(0, 0, 1, 0, 0, HALO_WINDOW), 64'h2, 5, 1);
        ring_put(header_of(0, 0, 1, 0, 0, HALO_WINDOW), 64'h3, extra);
        ring_wait_packet(100, got);
        wait_ring(40);
        if (rx_header.size() != 1) begin
          fail($sformatf("a packet followed by %0d words: %0d packets came back", extra, rx_header.size()));
        end else begin
          reply_header = rx_header[0];
          if (reply_header !== header_of(1, 0, 1, 0, 0, HALO_WINDOW) || rx_data[0] !== 64'h2)
            fail($sformatf("a packet followed by %0d words came back as %h %h", extra, reply_header, rx_data[0]));
        end
        rx_header.delete();
        rx_data.delete();
        rx_cycle.delete();
        window = 2;
        check_reg(HALO_WINDOW, 16'h2, 16'hffff, "HALO_WINDOW after a long burst");
        write_reg(HALO_WINDOW, 16'h1, 0, "HALO_WINDOW back to 1");
      end

      // a packet that arrives as a response leaves cuts it, and the response comes again whole
      for (int gap = 0; gap < 16; gap++) begin
        longint crossing;
        int     responses;
        int     passed;
        ring_flush("before a crossing packet");
        ring_put(header_of(0, 0, 0, 0, 0, HALO_WINDOW), {$urandom, $urandom});
        wait_ring(gap);
        header = header_of(0, 0, 0, 0, 3, STATUS);
        data   = {$urandom, $urandom};
        ring_put(header, data);
        crossing = tx_cycle;
        wait_ring(60);
        responses = 0;
        passed = 0;
        while (rx_header.size() > 0) begin
          reply = rx_header.pop_front();
          value = rx_data.pop_front();
          if (reply === header_of(1, 0, 0, 0, 0, HALO_WINDOW) && value === 64'(window)) begin
            responses++;
          end else if (reply === header - 16'h0100 && value === data) begin
            passed++;
            if (rx_cycle[0] - crossing != 5)
              fail($sformatf("crossing packet, gap %0d: passed after %0d cycles", gap, rx_cycle[0] - crossing));
          end else begin
            fail($sformatf("crossing packet, gap %0d: %h %h came back", gap, reply, value));
          end
          void'(rx_cycle.pop_front());
        end
        if (responses != 1 || passed != 1)
          fail($sformatf("crossing packet, gap %0d: %0d responses and %0d passed packets", gap, responses, passed));
      end
      info($sformatf("ring: %0d responses were cut and sent again", cut_packets));

      // full-rate bursts
      full_rate_writes(0, 12'h305, "full-rate writes");
      full_rate_writes(1, 12'h410, "full-rate broadcast writes");

      // requests for other nodes still pass while the node is busy
      write_reg(DICT_ADDRESS, 16'h0520, 0, "busy pass");
      burst_header[0] = header_of(0, 0, 1, 0, 0, DICT_WORD);
      burst_data[0]   = {32'h600d_0520, $urandom};
      burst_header[1] = header_of(0, 0, 0, 0, 2, STATUS);
      burst_data[1]   = {$urandom, $urandom};
      burst_header[2] = header_of(0, 0, 1, 0, 1, HALO_WINDOW);
      burst_data[2]   = 64'h3;
      burst_header[3] = header_of(1, 0, 1, 0, 0, HALO_WINDOW);
      burst_data[3]   = {$urandom, $urandom};
      send_burst(4, 4, 400, back);
      if (back != 4)
        fail($sformatf("busy pass: %0d of 4 packets came back", back));
      for (int r = 0; r < back; r++) begin
        int j;
        j = burst_index(4, got_data[r]);
        if (j == 0) begin
          if (got_header[r] !== (burst_header[0] | 16'h8000))
            fail($sformatf("busy pass: performed write came back as %h", got_header[r]));
        end else if (j > 0) begin
          if (got_header[r] !== (j == 3 ? burst_header[3] : burst_header[j] - 16'h0100))
            fail($sformatf("busy pass: packet %0d came back as %h", j, got_header[r]));
          if (got_cycle[r] - burst_cycle[j] != 5)
            fail($sformatf("busy pass: packet %0d came back after %0d cycles", j, got_cycle[r] - burst_cycle[j]));
        end else begin
          fail($sformatf("busy pass: unknown packet %h", got_header[r]));
        end
      end
      dict_pointer = 12'h521;
      shadow[12'h520] = burst_data[0];
      check_word(12'h520, burst_data[0], "busy pass: performed word");
      check_reg(HALO_WINDOW, 16'h1, 16'hffff, "HALO_WINDOW after a passed write");

      // two nodes: the design, then the bench's node
      @(negedge clk_ring);
      two_nodes = 1;
      check_reg(HALO_WINDOW, 16'h1, 16'hffff, "two nodes: design");
      ring_transfer(header_of(0, 0, 1, 0, 1, 8'h20), 64'h1234, reply, value, got, tx_cycle, 400);
      if (!got || reply !== header_of(1, 0, 1, 0, 0, 8'h20))
        fail($sformatf("two nodes: write to the second node came back as %h", reply));
      ring_transfer(header_of(0, 0, 0, 0, 1, 8'h20), 64'h0, reply, value, got, tx_cycle, 400);
      if (!got || reply !== header_of(1, 0, 0, 0, 0, 8'h20) || value !== 64'h1234)
        fail($sformatf("two nodes: read of the second node came back as %h %h", reply, value));
      ring_transfer(header_of(0, 0, 0, 0, 1, 8'h85), 64'h0, reply, value, got, tx_cycle, 400);
      if (!got || reply !== header_of(1, 0, 0, 1, 0, 8'h85))
        fail($sformatf("two nodes: refused read of the second node came back as %h", reply));
      header = header_of(0, 0, 0, 0, 2, STATUS);
      expect_pass(header, {$urandom, $urandom}, header - 16'h0200, 10, "two nodes: unclaimed request");
      reg_access(1, HALO_WINDOW, 64'h3, value, error, got, 1);
      if (!got || error)
        fail("two nodes: broadcast write failed");
      window = 3;
      check_reg(HALO_WINDOW, 16'h3, 16'hffff, "two nodes: broadcast write reached the design");
      ring_transfer(header_of(0, 0, 0, 0, 1, HALO_WINDOW), 64'h0, reply, value, got, tx_cycle, 400);
      if (!got || value !== 64'h3)
        fail($sformatf("two nodes: broadcast write did not reach the second node (%h)", value));
      reg_access(1, 8'h03, 64'h3, value, error, got, 1);
      if (!got || !error)
        fail("two nodes: broadcast write to an unknown address came back without the error bit");

      // full rate through the design to the second node
      for (int b = 0; b < 4; b++) begin
        burst_header[b] = header_of(0, 0, 1, 0, 1, 8'h30 + 8'(b));
        burst_data[b]   = {16'hc0de, 16'(b), $urandom};
      end
      send_burst(4, 4, 400, back);
      performed = 0;
      for (int r = 0; r < back; r++) begin
        if (got_header[r][12] == 1'b0)
          performed++;
        if (burst_index(4, got_data[r]) < 0)
          fail($sformatf("two nodes, full rate: unknown packet %h", got_header[r]));
      end
      if (back != 4 || performed != 1)
        fail($sformatf("two nodes, full rate: %0d packets back, %0d performed", back, performed));

      // a dictionary loaded by broadcast over both nodes, then events
      halo_style = LOCKSTEP;
      load_dictionary(1, "two-node dictionary");
      write_reg(HALO_WINDOW, 16'h1, 0, "two nodes: window");
      set_run(1, "two nodes: run");
      for (int i = 0; i < event_count; i++)
        push_event(i);
      wait_drained("two-node events");
      set_run(0, "two nodes: stop");
      check_quiet_status("two nodes: end");
      audit("two nodes: end");
      @(negedge clk_ring);
      two_nodes = 0;
      check_reg(CONTROL, 16'h0, 16'hffff, "one node again");
    endtask

    // registers: every address, refusals, counters
    static task automatic expect_word_refused(input bit write, input string what);
      logic [63:0] value;
      bit error;
      bit got;
      reg_access(write, DICT_WORD, {32'hbad0_0000, $urandom}, value, error, got);
      if (!got)
        fail($sformatf("%s: no response", what));
      else if (!error)
        fail($sformatf("%s: dictionary access not refused", what));
      else
        expect_refused++;
    endtask

    // cycles from the start of a CONTROL write that sets run to the rise of pix_ready, when idle
    static task automatic timed_run_set(input string what, output int delay);
      longint sent;
      sent = cycle;
      delay = -1;
      fork
        set_run(1, what);
        begin
          while (pix_ready !== 1'b1)
            @(posedge clk_core);
          delay = int'(cycle - sent);
        end
      join
    endtask

    // Run cleared early in a sweep: the event is still swept and sent. Dictionary accesses and a
    // clear that arrive before the design is idle are refused, and STATUS shows the drain. A ring
    // access takes about 60 core cycles, so the three accesses fill the sweep, and the STATUS reads
    // while it runs need a sweep of their own.
    static task automatic stop_in_sweep(input int index, input int address, input bit accesses);
      int          delay;
      int          taken;
      int          serial;
      int          polls;
      longint      start;
      longint      sent;
      logic [15:0] status;
      bit          idle_seen;
      bit          sweep_ended;
      timed_run_set("run for a sweep that is stopped", delay);
      taken = sequence_count;
      push_event(index);
      while (sequence_count == taken)
        @(posedge clk_core);
      serial = taken % MAX_SEQUENCE;
      start = sequence_start_cycle[serial];
      while (cycle < start + address - delay)
        @(posedge clk_core);
      set_run(0, $sformatf("run cleared at about address %0d", address));
      info($sformatf("run cleared in a sweep at about address %0d, answered at address %0d", address,
                     cycle - start));

      if (accesses) begin
        expect_word_refused(1, "dictionary write while a stopped sweep drains");
        expect_word_refused(0, "dictionary read while a stopped sweep drains");
        write_reg(CONTROL, 16'h0002, 1, "clear while a stopped sweep drains");
        if (cycle >= start + 255)
          fail($sformatf("bench: the refused accesses were answered at address %0d, after the sweep",
                         cycle - start));
      end

      // STATUS until idle: bit 0 high until address 255, bit 5 low until idle, and neither comes back
      idle_seen = 0;
      sweep_ended = 0;
      polls = 0;
      do begin
        sent = cycle;
        read_reg(STATUS, status, 0, "STATUS while a stopped sweep drains");
        if (cycle <= start + 255 && (!status[SWEEP_RUNNING] || status[IDLE]))
          fail($sformatf("STATUS %h read at sweep address %0d", status, cycle - start));
        if (sent > start + 256 && status[SWEEP_RUNNING])
          fail($sformatf("STATUS %h read from %0d cycles after the sweep's address 255", status,
                         sent - start - 255));
        if (sequence_out_cycle[serial] >= 0 && sent > sequence_out_cycle[serial] && !status[IDLE])
          fail($sformatf("STATUS %h read after the tracks were sent", status));
        if ((idle_seen && !status[IDLE]) || (sweep_ended && status[SWEEP_RUNNING]))
          fail($sformatf("STATUS %h after the sweep had ended or the design was idle", status));
        if (status[IDLE] && (status[SWEEP_RUNNING] || status[BUFFER_A] || status[BUFFER_B]))
          fail($sformatf("STATUS %h: idle with a sweep or a full buffer", status));
        idle_seen = status[IDLE];
        sweep_ended = !status[SWEEP_RUNNING];
        polls++;
      end while (!idle_seen && polls < 30);
      if (!idle_seen)
        fail("a stopped sweep never became idle");
      wait_drained("stopped sweep");
      if (sequence_count != taken + 1 || sequence_out_cycle[serial] < 0)
        fail("run cleared in a sweep: the event was not sent");
      info($sformatf("run cleared in a sweep: %0d STATUS reads, the last at %0d cycles after address 255", polls,
                     sent - start - 255));

      // the refused accesses changed nothing
      check_reg(CONTROL, 16'h0, 16'hffff, "CONTROL after a clear refused in a drain");
      check_reg(DICT_ADDRESS, 16'(dict_pointer), 16'hffff, "DICT_ADDRESS after accesses refused in a drain");
      check_word(dict_pointer, shadow[dict_pointer], "word after accesses refused in a drain");
    endtask

    // Run cleared after the first beat: the other two beats are taken 400 cycles apart and the event
    // is finished. The design is not idle while the event is part-way in.
    static task automatic stop_after_first_beat(input int index);
      int          taken;
      int          head;
      logic [15:0] status;
      set_run(1, "run for an event stopped after its first beat");
      taken = sequence_count;
      head = source_head;
      push_event(index, 0, 400);
      while (source_head == head)
        @(posedge clk_core);
      set_run(0, "run cleared after the first beat");
      if (pix_ready !== 1'b1)
        fail("pix_ready low with one beat of an event taken and run clear");
      read_reg(STATUS, status, 0, "STATUS with one beat taken and run clear");
      if (status[IDLE] || status[BUFFER_A] || status[BUFFER_B])
        fail($sformatf("STATUS %h with one beat of an event taken", status));
      expect_word_refused(1, "dictionary write with one beat of an event taken");
      if (source_head != head + 1)
        fail("bench: the ring was too slow to clear run between the beats");
      wait_drained("event stopped after its first beat");
      if (sequence_count != taken + 1 || sequence_case[taken % MAX_SEQUENCE] != index)
        fail("run cleared after the first beat: the event was not finished");
      check_quiet_status("after an event stopped after its first beat");
      check_word(dict_pointer, shadow[dict_pointer], "word after a write refused between beats");
    endtask

    static task automatic run_registers();
      logic [63:0] value;
      logic [15:0] read_value;
      logic [15:0] status;
      bit          error;
      bit          got;
      real         clear_sent;
      real         clear_answered;
      real         sent;
      real         clear_time;
      int          taken;
      bit          buffer_a;
      load_case("basic");
      start_run();
      clear_time = 256.0 * core_period;

      // values after reset
      check_reg(CONTROL, 16'h0, 16'hffff, "CONTROL after reset");
      check_reg(HALO_WINDOW, 16'h1, 16'hffff, "HALO_WINDOW after reset");
      check_reg(DICT_ADDRESS, 16'h0, 16'hffff, "DICT_ADDRESS after reset");
      check_quiet_status("STATUS after reset");
      audit("after reset");

      // every address read, then written where it is unknown or read-only
      for (int a = 0; a < 256; a++) begin
        reg_access(0, 8'(a), 64'h0, value, error, got);
        if (!got)
          fail($sformatf("read of 0x%02h: no response", a));
        else if (error !== !known_address(8'(a)))
          fail($sformatf("read of 0x%02h: error bit %0d", a, error));
        if (a == DICT_WORD && got && !error)
          dict_pointer = (dict_pointer + 1) % 4096;
      end
      for (int a = 0; a < 256; a++) begin
        if (8'(a) inside {CONTROL, HALO_WINDOW, DICT_ADDRESS, DICT_WORD})
          continue;
        reg_access(1, 8'(a), 64'hffff, value, error, got);
        if (!got)
          fail($sformatf("write of 0x%02h: no response", a));
        else if (!error)
          fail($sformatf("write of 0x%02h: no error bit", a));
      end
      check_reg(CONTROL, 16'h0, 16'hffff, "CONTROL after the address sweep");
      check_reg(HALO_WINDOW, 16'h1, 16'hffff, "HALO_WINDOW after the address sweep");
      check_reg(DICT_ADDRESS, 16'(dict_pointer), 16'hffff, "DICT_ADDRESS after the address sweep");
      check_quiet_status("STATUS after the address sweep");
      audit("after the address sweep");

      // read-write registers
      for (int w = 0; w < 4; w++) begin
        write_reg(HALO_WINDOW, 16'(w), 0, "HALO_WINDOW");
        check_reg(HALO_WINDOW, 16'(w), 16'hffff, "HALO_WINDOW");
      end
      write_reg(HALO_WINDOW, 16'hfff6, 0, "HALO_WINDOW with unnamed bits");
      window = 2;
      check_reg(HALO_WINDOW, 16'h2, 16'hffff, "HALO_WINDOW with unnamed bits");
      write_reg(HALO_WINDOW, 16'h1, 0, "HALO_WINDOW");
      write_reg(DICT_ADDRESS, 16'hfb05, 0, "DICT_ADDRESS with unnamed bits");
      check_reg(DICT_ADDRESS, 16'h0b05, 16'hffff, "DICT_ADDRESS");
      write_reg(CONTROL, 16'h0003, 1, "CONTROL with run and clear");
      check_reg(CONTROL, 16'h0000, 16'hffff, "CONTROL after a refused write");
      write_reg(CONTROL, 16'hfff1, 0, "CONTROL run with unnamed bits");
      run_set = 1;
      check_reg(CONTROL, 16'h0001, 16'hffff, "CONTROL run");
      set_run(0, "CONTROL stop");
      check_reg(CONTROL, 16'h0, 16'hffff, "CONTROL stopped");

      // word access and the address increment across SRAMs
      write_word(12'hafe, 64'h0123_4567_89ab_cdef, 0, 0, "word 0xafe");
      write_word(12'haff, 64'hfedc_ba98_7654_3210, 0, 0, "word 0xaff");
      check_reg(DICT_ADDRESS, 16'h0b00, 16'hffff, "DICT_ADDRESS wraps to the next SRAM");
      check_word(12'hafe, 64'h0123_4567_89ab_cdef, "word 0xafe");
      check_word(12'haff, 64'hfedc_ba98_7654_3210, "word 0xaff");
      write_word(12'hbff, 64'h5555_aaaa_3333_cccc, 0, 0, "last word of SRAM 11");
      check_reg(DICT_ADDRESS, 16'h0c00, 16'hffff, "DICT_ADDRESS after the last word");
      expect_word_refused(1, "write to SRAM 12");
      expect_word_refused(0, "read of SRAM 12");
      check_reg(DICT_ADDRESS, 16'h0c00, 16'hffff, "DICT_ADDRESS after refused accesses");
      write_reg(DICT_ADDRESS, 16'h0f10, 0, "DICT_ADDRESS SRAM 15");
      expect_word_refused(0, "read of SRAM 15");
      check_word(12'hbff, 64'h5555_aaaa_3333_cccc, "last word of SRAM 11");

      // a clear, and the accesses that meet it
      write_word(12'h123, 64'h1111_2222_3333_4444, 0, 0, "word 0x123");
      clear_sent = $realtime;
      write_reg(CONTROL, 16'h0002, 0, "clear");
      clear_answered = $realtime;
      for (int p = 0; p < 4096; p++)
        shadow[p] = 64'h0;
      check_reg(CONTROL, 16'h0, 16'hffff, "CONTROL reads clear as 0");
      write_reg(DICT_ADDRESS, 16'h0a40, 0, "DICT_ADDRESS during a clear");
      check_reg(DICT_ADDRESS, 16'h0a40, 16'hffff, "DICT_ADDRESS written during a clear");
      if ($realtime >= clear_sent + clear_time)
        fail("bench: the ring was too slow to meet the clear");
      for (int attempt = 0; attempt < 40; attempt++) begin
        bit during;
        bit after;
        sent = $realtime;
        if (attempt % 4 == 2)
          run_changing = 1;
        case (attempt % 4)
          0: reg_access(1, DICT_WORD, 64'h7777_0000_0000_0001, value, error, got);
          1: reg_access(0, DICT_WORD, 64'h0, value, error, got);
          2: reg_access(1, CONTROL, 64'h1, value, error, got);
          default: reg_access(0, STATUS, 64'h0, value, error, got);
        endcase
        during = $realtime < clear_sent + clear_time;
        after  = sent > clear_answered + clear_time + 4.0 * core_period;
        if (!got) begin
          fail("access during a clear: no response");
          continue;
        end
        if (attempt % 4 == 3) begin
          if (error)
            fail("STATUS read during a clear answered with error");
          else if ((during && !value[CLEAR_BUSY]) || (after && value[CLEAR_BUSY]))
            fail($sformatf("STATUS %h %0.1f ns after a clear was sent", value[15:0], sent - clear_sent));
        end else begin
          if ((during && !error) || (after && error))
            fail($sformatf("access %0d, %0.1f ns after a clear was sent, error bit %0d", attempt % 4,
                           sent - clear_sent, error));
          if (error)
            expect_refused++;
          if (!error && attempt % 4 == 0) begin
            shadow[dict_pointer] = 64'h7777_0000_0000_0001;
            dict_pointer = (dict_pointer + 1) % 4096;
          end
          if (!error && attempt % 4 == 1)
            dict_pointer = (dict_pointer + 1) % 4096;
          if (!error && attempt % 4 == 2) begin
            run_set = 1;
            set_run(0, "stop after a run written past a clear");
          end else if (attempt % 4 == 2) begin
            wait_core(4);
            run_changing = 0;
          end
        end
        if (after && attempt % 4 == 3)
          break;
      end
      check_reg(CONTROL, 16'h0, 16'hffff, "CONTROL after the clear");
      check_word(12'h123, 64'h0, "word cleared");
      check_word(12'hafe, 64'h0, "word cleared");

      // a clear refused while run is set
      set_run(1, "run without events");
      expect_word_refused(1, "write while running");
      expect_word_refused(0, "read while running");
      write_reg(CONTROL, 16'h0002, 1, "clear while running");
      check_reg(CONTROL, 16'h0001, 16'hffff, "CONTROL after a refused clear");
      write_reg(HALO_WINDOW, 16'h1, 0, "HALO_WINDOW while running");
      write_reg(DICT_ADDRESS, 16'h0b7e, 0, "DICT_ADDRESS while running");
      check_reg(DICT_ADDRESS, 16'h0b7e, 16'hffff, "DICT_ADDRESS written while running");

      // accesses while an event is in the design and run is clear
      set_run(0, "stop to load");
      load_dictionary_lines(0, "register dictionary");
      for (int k = 0; k < 2; k++) begin
        set_run(1, "run with one event");
        taken = sequence_count;
        push_event(k);
        while (sequence_count == taken)
          @(posedge clk_core);
        sent = $realtime;
        set_run(0, "stop with an event inside");
        read_reg(STATUS, status, 0, "STATUS with an event inside");
        if ($realtime < sent + clear_time) begin
          if (!status[SWEEP_RUNNING] || status[IDLE] || status[BUFFER_A] == status[BUFFER_B])
            fail($sformatf("STATUS %h with an event in its sweep", status));
          // events take buffers A and B in turn, from A after a core reset
          if (k == 0 && !status[BUFFER_A])
            fail($sformatf("STATUS %h: the first event after a core reset is not in buffer A", status));
          if (k == 1 && status[BUFFER_A] == buffer_a)
            fail($sformatf("two events in a row both in buffer %s", buffer_a ? "A" : "B"));
          buffer_a = status[BUFFER_A];
          if (k == 0)
            expect_word_refused(0, "read with an event inside");
          else
            write_reg(DICT_ADDRESS, 16'(dict_line[5][75:64]), 0, "DICT_ADDRESS with an event inside");
        end else begin
          fail("bench: the ring was too slow to meet the sweep");
        end
        if ($realtime >= sent + clear_time)
          fail("bench: the ring was too slow to meet the sweep");
        else if (k == 0)
          write_reg(CONTROL, 16'h0002, 1, "clear with an event inside");
        wait_drained("event inside");
        check_quiet_status("after the event");
      end

      // the word access goes to the address written while the event was inside
      check_word(int'(dict_line[5][75:64]), shadow[dict_line[5][75:64]],
                 "word at the address written during a sweep");
      check_reg(DICT_ADDRESS, 16'(dict_line[5][75:64] + 1), 16'hffff, "DICT_ADDRESS after that word");
      check_word(12'hafe, shadow[12'hafe], "read once idle");

      // run cleared in a sweep and after a first beat
      stop_in_sweep(2, 10, 0);
      stop_in_sweep(4, 10, 1);
      stop_in_sweep(5, 170, 0);
      stop_after_first_beat(3);

      // counters
      halo_style = REACTIVE;
      set_run(1, "counters");
      for (int i = 0; i < event_count; i++)
        push_event(i, 0, 0);
      push_lone_last();
      push_event(0, 0, 0, 3'b010);
      push_event(1);
      push_event(2);
      wait_drained("counter events");
      audit("counters");
      read_reg(EVENT_COUNT + 1, read_value, 0, "EVENT_COUNT high half");
      if (read_value !== 16'h0)
        fail($sformatf("EVENT_COUNT high half reads %h", read_value));
      reg_access(1, EVENT_COUNT, 64'h0, value, error, got);
      if (!got || !error)
        fail("write to EVENT_COUNT not refused");
      reg_access(1, LATENCY_MAX, 64'h0, value, error, got);
      if (!got || !error)
        fail("write to LATENCY_MAX not refused");
      audit("counters after writes");

      // a ring reset leaves the core alone
      @(negedge clk_ring);
      #0.3;
      rst_ring_n = 1'b0;
      wait_ring(3);
      #0.3;
      rst_ring_n = 1'b1;
      wait_ring(4);
      audit("after a ring reset");
      check_reg(CONTROL, 16'h0001, 16'hffff, "CONTROL after a ring reset");

      // Accepted dictionary writes that meet a ring reset, as in the ring_reset run at 10 ns. On this
      // run's faster ring the reset can also land inside the core's three-cycle copy of the request.
      // The second pass starts 12 ring cycles later, which meets each edge at another phase of the
      // core clock.
      set_run(0, "stop for dictionary writes");
      for (int pass = 0; pass < 2; pass++)
        for (int reset_edge = 2; reset_edge <= 20; reset_edge++)
          reset_meets_word_write(reset_edge, pass);

      // a core reset clears registers and counters but not the dictionary
      set_run(0, "before the core reset");
      write_reg(HALO_WINDOW, 16'h3, 0, "HALO_WINDOW before the core reset");
      write_word(12'h456, 64'h0bad_f00d_0000_0456, 0, 0, "word before the core reset");
      if (expect_events % 2 == 0)
        fail("bench: an even number of events before the core reset leaves buffer A next anyway");
      core_reset(20.0);
      check_reg(CONTROL, 16'h0, 16'hffff, "CONTROL after the core reset");
      check_reg(HALO_WINDOW, 16'h1, 16'hffff, "HALO_WINDOW after the core reset");
      check_reg(DICT_ADDRESS, 16'h0, 16'hffff, "DICT_ADDRESS after the core reset");
      check_quiet_status("STATUS after the core reset");
      audit("after the core reset");
      check_word(12'h456, 64'h0bad_f00d_0000_0456, "word kept through the core reset");

      // the first event after the core reset takes buffer A
      halo_style = LOCKSTEP;
      set_run(1, "event after the core reset");
      taken = sequence_count;
      push_lone_last();
      push_event(3);
      while (sequence_count == taken)
        @(posedge clk_core);
      sent = $realtime;
      read_reg(STATUS, status, 0, "STATUS after the core reset");
      if ($realtime >= sent + clear_time)
        fail("bench: the ring was too slow to meet the sweep");
      else if (!status[BUFFER_A] || status[BUFFER_B])
        fail($sformatf("STATUS %h: the first event after a core reset is not in buffer A", status));
      wait_drained("event after the core reset");
      set_run(0, "stop after the core reset");
      check_quiet_status("registers end");
      audit("registers end");
    endtask

    static task automatic load_dictionary_lines(input bit broadcast, input string what);
      for (int l = 0; l < line_count; l++)
        write_word(int'(dict_line[l][75:64]), dict_line[l][63:0], broadcast, 0, what);
    endtask

    // core reset: pulses that meet a ring write, resets in mid-traffic
    // edge_at: time of the reset edge named by after_release, from the ring edge before the header
    // outcome: 0 refused, 1 done before the reset, 2 done after it
    static task automatic reset_meets_write(input real width, input bit after_release, input real edge_at,
                                            input string label, input int trial, output int outcome,
                                            input int sram = 1, input bit mid_cycle = 0);
      int          target;
      logic [63:0] word;
      logic [63:0] at_target;
      logic [63:0] after_target;
      logic [63:0] at_zero;
      logic [63:0] after_zero;
      logic [15:0] header;
      logic [15:0] reply;
      logic [63:0] value;
      bit          got;
      bit          error;
      real         reset_at;
      real         shift;
      real         edge_time;
      int          places;
      string       what;

      target = 256 * sram + 16 + 2 * trial;
      word   = {1'b0, 15'(trial), 16'hd10d, 1'b0, 31'($urandom)};
      what   = $sformatf("%0.0f ns core reset, write to SRAM %0d raised around its %s, %s", width, sram,
                         after_release ? "release" : "assertion", label);
      write_reg(HALO_WINDOW, 16'h3, 0, what);
      write_reg(DICT_ADDRESS, 16'(target), 0, what);
      dict_pointer = target;
      header = header_of(0, 0, 1, 0, 0, DICT_WORD);

      // the request rises a few ring cycles after the header: aim the reset edge there
      @(posedge clk_ring);
      reset_at = edge_at - (after_release ? width : 0.0);
      shift = 0.0;
      while (reset_at + shift < 0.5)
        shift += ring_period;

      // Moved to the middle of its core cycle, the edge of a sweep in steps of one core period
      // lands once in every cycle, whatever the phase between the two clocks.
      if (mid_cycle) begin
        edge_time = $realtime + shift + edge_at;
        edge_time = last_core_edge + ($floor((edge_time - last_core_edge) / core_period) + 0.5) * core_period;
        reset_at = edge_time - $realtime - shift - (after_release ? width : 0.0);
      end
      fork
        begin
          #(shift);
          ring_put(header, word);
          ring_wait_packet(600, got);
        end
        begin
          #(reset_at + shift);
          rst_core_n = 1'b0;
          #(width);
          rst_core_n = 1'b1;
        end
      join
      wait_core(40);

      outcome = 0;
      if (!got) begin
        fail($sformatf("%s: no response", what));
        return;
      end else begin
        reply = rx_header.pop_front();
        value = rx_data.pop_front();
        void'(rx_cycle.pop_front());
        if ({reply[15:13], reply[11:0]} !== {3'b101, header[11:0]} || value !== word)
          fail($sformatf("%s: response %h %h", what, reply, value));
      end
      error = reply[12];

      check_reg(HALO_WINDOW, 16'h1, 16'hffff, {what, ": HALO_WINDOW after the reset"});
      read_word(target, at_target, what);
      read_word(target + 1, after_target, what);
      read_word(0, at_zero, what);
      read_word(1, after_zero, what);
      places = int'(at_target === word) + int'(at_zero === word);
      if (after_target === word || after_zero === word)
        fail($sformatf("%s: the word was written twice", what));
      else if (error && places != 0)
        fail($sformatf("%s: reported refused but performed", what));
      else if (!error && places != 1)
        fail($sformatf("%s: reported done but written %0d times", what, places));
      if (!error)
        outcome = (at_target === word) ? 1 : 2;
      info($sformatf("%s: %s", what, error ? "refused" : (at_target === word ? "done before the reset"
                                                                             : "done after the reset")));
    endtask

    // A core reset of 8 ns stepped over a DICT_ADDRESS read, its edge in the middle of a core cycle.
    // outcome: 0 refused, 1 done before the reset, 2 done after it, -1 wrong
    static task automatic reset_meets_read(input real edge_at, input int step, input int trial, output int outcome,
                                           output longint reset_ring_cycle, output longint answer_cycle);
      logic [15:0] target;
      logic [15:0] header;
      logic [15:0] reply;
      logic [63:0] value;
      bit          got;
      real         edge_time;
      real         reset_at;
      string       what;
      target = 16'h0100 + 16'(trial % 256);
      what = $sformatf("core reset %0d core cycles into a DICT_ADDRESS read", step);
      write_reg(DICT_ADDRESS, target, 0, what);
      header = header_of(0, 0, 0, 0, 0, DICT_ADDRESS);
      outcome = -1;
      answer_cycle = -1;

      @(posedge clk_ring);
      edge_time = $realtime + edge_at;
      edge_time = last_core_edge + ($floor((edge_time - last_core_edge) / core_period) + 0.5) * core_period;
      reset_at = edge_time - $realtime;
      fork
        begin
          ring_put(header, {$urandom, $urandom});
          ring_wait_packet(600, got);
        end
        begin
          #(reset_at);
          rst_core_n = 1'b0;
          reset_ring_cycle = ring_cycle;
          #(8.0);
          rst_core_n = 1'b1;
        end
      join
      wait_core(40);
      if (!got) begin
        fail($sformatf("%s: no response", what));
        return;
      end
      reply = rx_header.pop_front();
      value = rx_data.pop_front();
      answer_cycle = rx_cycle.pop_front();
      if ({reply[15:13], reply[11:0]} !== {3'b100, header[11:0]})
        fail($sformatf("%s: response header %h", what, reply));
      if (reply[12] && value !== 64'h0)
        fail($sformatf("%s: refused, with data %h", what, value));
      else if (reply[12])
        outcome = 0;
      else if (value === {48'h0, target})
        outcome = 1;
      else if (value === 64'h0)
        outcome = 2;
      else
        fail($sformatf("%s: answered %h with success, the register held %h", what, value, target));
      check_reg(DICT_ADDRESS, 16'h0, 16'hffff, {what, ": DICT_ADDRESS after the reset"});
    endtask

    static task automatic reset_in_traffic(input int position, input string what);
      int          taken;
      logic [15:0] reply;
      logic [63:0] value;
      bit          got;
      longint      when;
      int          head;

      // wait for the wanted loader position, or for the middle of a sweep
      taken = sequence_count;
      if (position == 1 || position == 2) begin
        do
          @(negedge clk_core);
        while (loader_position != position || loader_discarding);
      end else begin
        do
          @(negedge clk_core);
        while (sequence_count == taken);
        if (position == 4)
          wait_core(120);
      end

      // a packet for the next node crosses the node during the reset
      fork
        expect_pass(header_of(0, 0, 0, 0, 3, STATUS), {$urandom, $urandom}, header_of(0, 0, 0, 0, 2, STATUS), 5,
                    {what, ": passing packet"});
        core_reset(25.0);
      join
      check_quiet_status({what, ": first ring access"});
      head = source_head;
      wait_core(20);
      if (source_head != head)
        fail($sformatf("%s: a beat was taken with run clear", what));
      set_run(1, {what, ": restart"});
    endtask

    static task automatic run_core_reset();
      real    widths [0:4] = '{3.0, 8.0, 15.0, 25.0, 100.0};
      int     trial;
      int     outcome;
      int     boundary;
      int     phase;
      int     refused;
      int     early;
      longint reset_ring;
      longint answered;
      load_case("basic");
      start_run();

      trial = 0;
      for (int w = 0; w < 5; w++)
        for (int side = 0; side < 2; side++)
          for (int step = 0; step < 6; step++) begin
            reset_meets_write(widths[w], side == 1, (3 + step) * ring_period + 0.3, $sformatf("step %0d", step),
                              trial, outcome);
            trial++;
          end

      // Assertion and release in every core cycle around the rise of the request, so that one
      // request is first seen in the first cycle after the reset. The last assertion that still
      // stops the write meets it just before its SRAM takes it, and is repeated for every SRAM.
      boundary = -100;
      for (int side = 0; side < 2; side++)
        for (int step = -8; step < 8; step++) begin
          reset_meets_write(8.0, side == 1, 7 * ring_period + step * core_period,
                            $sformatf("core cycle %0d from the edge after the last word", step), trial, outcome,
                            1, 1);
          if (side == 0 && outcome == 1 && boundary == -100)
            boundary = step - 1;
          trial++;
        end
      if (boundary < -8) begin
        fail("bench: no assertion in the sweep let the write through, or all did");
      end else begin
        for (int sram = 0; sram < 12; sram++)
          if (sram != 1) begin
            reset_meets_write(8.0, 0, 7 * ring_period + boundary * core_period,
                              $sformatf("core cycle %0d from the edge after the last word", boundary), trial,
                              outcome, sram, 1);
            trial++;
          end
      end
      info($sformatf("core reset: %0d write trials", trial));

      // The read's reset steps one core cycle at a time from before its request rises to after its
      // response has left. The outcomes must go from done after the reset, through refused, to done
      // before it. The first resets after the refused ones then fall between the acknowledge and
      // the ring node's capture of the response, which must still carry the register's value.
      phase = 0;
      refused = 0;
      early = 0;
      for (int step = -12; step <= 40; step++) begin
        reset_meets_read(7 * ring_period + step * core_period, step, trial, outcome, reset_ring, answered);
        trial++;
        if (outcome < 0)
          continue;
        if (outcome == 2 && phase > 0)
          fail($sformatf("core reset %0d core cycles into a read: the reset value came back with success, %0s",
                         step, phase == 1 ? "after an earlier one was refused" : "after an earlier one kept the read"));
        else if (outcome == 0 && phase > 1)
          fail($sformatf("core reset %0d core cycles into a read: refused, after an earlier reset kept the read",
                         step));
        if (outcome == 0) begin
          refused++;
          if (phase < 1)
            phase = 1;
        end
        if (outcome == 1) begin
          if (reset_ring < answered)
            early++;
          phase = 2;
        end
      end
      if (refused == 0 || early == 0)
        fail($sformatf("bench: the read's resets did not cross its acknowledge (%0d refused, %0d kept early)",
                       refused, early));
      info($sformatf("core reset: read resets, %0d refused and %0d kept before the response left the node", refused,
                     early));

      // a core reset stops a clear
      write_reg(CONTROL, 16'h0002, 0, "clear before a core reset");
      wait_core(60);
      core_reset(5.0);
      check_quiet_status("core reset during a clear");

      load_dictionary(0, "core reset dictionary");
      halo_style = LOCKSTEP;
      set_run(1, "traffic");
      for (int i = 0; i < 2 * event_count; i++)
        push_event(i % event_count);
      reset_in_traffic(1, "reset after the first beat");
      reset_in_traffic(2, "reset after the second beat");
      reset_in_traffic(3, "reset after the last beat");
      reset_in_traffic(4, "reset between events");
      wait_drained("after the resets");
      set_run(0, "core reset stop");
      check_quiet_status("core reset end");
      audit("core reset end");
    endtask

    // A ring reset that cuts a packet passing through the node, after its header and data word 0.
    // One of the three words that follow is a register write header for this node (CONTROL, with
    // zeros after it), so a node that parsed the rest of the packet would stop the run.
    static task automatic reset_cuts_packet(input int release_after, input int position, input string what);
      logic [15:0] header;
      logic [63:0] data;
      int          out_words;
      header = header_of(0, 0, 0, 0, 2, STATUS);
      data = {48'h0, 16'($urandom)};
      data[16 * position +: 16] = header_of(0, 0, 1, 0, 0, CONTROL);
      ring_flush({what, ": before"});
      out_words = 0;
      fork
        ring_put(header, data);
        begin
          // the header is taken at the second edge from here, data word 0 at the third, word 3 at the sixth
          wait_ring(3);
          #0.3;
          rst_ring_n = 1'b0;
          if (release_after == 0) begin
            #(ring_period / 2.0);
          end else begin
            wait_ring(release_after);
            #0.3;
          end
          rst_ring_n = 1'b1;
        end
        begin
          repeat (40) begin
            @(posedge clk_ring);
            if (ring_out_valid !== 1'b0)
              out_words++;
          end
        end
      join
      if (out_words != 0)
        fail($sformatf("%s: %0d words of the cut packet left on ring_out", what, out_words));
      if (rx_header.size() != 0)
        fail($sformatf("%s: a packet %h came back", what, rx_header[0]));
      ring_flush({what, ": after"});

      // nothing was performed, and the next packet is handled
      wait_ring(4);
      check_reg(CONTROL, 16'h0001, 16'hffff, {what, ": CONTROL"});
      check_reg(HALO_WINDOW, 16'(window), 16'hffff, {what, ": HALO_WINDOW"});
      check_reg(DICT_ADDRESS, 16'(dict_pointer), 16'hffff, {what, ": DICT_ADDRESS"});
      check_counter(REFUSED, expect_refused, {what, ": REFUSED"});
      header = header_of(0, 0, 1, 0, 4, HALO_WINDOW);
      expect_pass(header, {$urandom, $urandom}, header - 16'h0100, 5, {what, ": next packet passed on"});
    endtask

    // A ring reset that acts at one edge of an accepted dictionary write, where edge 2 takes the
    // header. The node drops the packet, and the core writes the whole word and steps DICT_ADDRESS,
    // or does neither.
    static task automatic reset_meets_word_write(input int reset_edge, input int pass = 0);
      int          pointer;
      logic [63:0] old_word;
      logic [63:0] new_word;
      logic [63:0] word;
      logic [63:0] data;
      logic [15:0] reply;
      logic [15:0] address;
      bit          answered;
      string       response;
      string       what;
      what = $sformatf("ring reset at edge %0d of a dictionary write, pass %0d", reset_edge, pass);
      pointer = 12'h7a0 + 32 * pass + reset_edge;
      // both halves invalid masks, so that later events see no change
      old_word = {16'h0b0f, 16'(reset_edge), 1'b0, 31'($urandom) | 31'h1};
      new_word = {16'h0a0f, 16'(reset_edge), 1'b0, 31'($urandom) | 31'h1};
      write_word(pointer, old_word, 0, 0, {what, ": word before"});
      write_reg(DICT_ADDRESS, 16'(pointer), 0, {what, ": DICT_ADDRESS"});
      ring_flush({what, ": before"});
      wait_ring(12 * pass);

      fork
        ring_put(header_of(0, 0, 1, 0, 0, DICT_WORD), new_word);
        begin
          wait_ring(reset_edge - 1);
          #0.3;
          rst_ring_n = 1'b0;
          wait_ring(1 + reset_edge % 3);
          #0.3;
          rst_ring_n = 1'b1;
        end
      join
      wait_ring(60);

      // a response may have left before the reset
      answered = 0;
      while (rx_header.size() > 0) begin
        reply = rx_header.pop_front();
        data  = rx_data.pop_front();
        void'(rx_cycle.pop_front());
        if (!answered && reply === header_of(1, 0, 1, 0, 0, DICT_WORD) && data === new_word)
          answered = 1;
        else
          fail($sformatf("%s: packet %h %h came back", what, reply, data));
      end

      // whole word and address step, or neither
      read_reg(DICT_ADDRESS, address, 0, {what, ": DICT_ADDRESS"});
      dict_pointer = int'(address);
      read_word(pointer, word, {what, ": read-back"});
      response = answered ? "answered" : "no response";
      if (address == 16'(pointer + 1) && word === new_word)
        info($sformatf("%s: written, %s", what, response));
      else if (address == 16'(pointer) && word === old_word && !answered)
        info($sformatf("%s: not written, %s", what, response));
      else
        fail($sformatf("%s: DICT_ADDRESS %h, word %h, old %h, new %h, %s", what, address, word,
                       old_word, new_word, response));
      shadow[pointer] = word;
      check_counter(REFUSED, expect_refused, {what, ": REFUSED"});
    endtask

    // A ring reset of 2 ns, with no ring edge inside it, that falls after edge reset_edge - 1 of a
    // HALO_WINDOW write, where edge 2 takes the header, so that some of them meet the core's
    // acknowledge while it is up. The ring stays idle through the reset, and a header at the fourth
    // edge after the pin rises, the first after the node's reset ends, must be answered once.
    static task automatic short_reset_meets_acknowledge(input int reset_edge);
      logic [15:0] reply;
      logic [63:0] data;
      logic [15:0] marker;
      int          probe_back;
      int          probe_edge;
      string       what;
      what = $sformatf("short ring reset after edge %0d of a HALO_WINDOW write", reset_edge);
      marker = 16'h0a00 + 16'(reset_edge);
      ring_flush({what, ": before"});
      fork
        ring_put(header_of(0, 0, 1, 0, 0, HALO_WINDOW), {48'h0, 16'(window)});
        begin
          wait_ring(reset_edge - 1);
          #0.3;
          rst_ring_n = 1'b0;
          #2.0;
          rst_ring_n = 1'b1;
          probe_edge = 1;
          while (probe_edge <= 3) begin
            @(posedge clk_ring);
            probe_edge++;
          end
          ring_put(header_of(0, 0, 1, 0, 0, DICT_ADDRESS), {48'h0, marker}, 5, 0, 1);
        end
      join
      wait_ring(60);

      // the write's response may have left before the reset
      probe_back = 0;
      while (rx_header.size() > 0) begin
        reply = rx_header.pop_front();
        data  = rx_data.pop_front();
        void'(rx_cycle.pop_front());
        if (reply === header_of(1, 0, 1, 0, 0, DICT_ADDRESS) && data === {48'h0, marker})
          probe_back++;
        else if (reply !== header_of(1, 0, 1, 0, 0, HALO_WINDOW) || data !== {48'h0, 16'(window)})
          fail($sformatf("%s: packet %h %h came back", what, reply, data));
      end
      if (probe_back != 1)
        fail($sformatf("%s: a header at edge %0d after rst_ring_n rose was answered %0d times", what,
                       probe_edge, probe_back));
      info($sformatf("%s: header at edge %0d answered %0d times", what, probe_edge, probe_back));
      check_reg(DICT_ADDRESS, marker, 16'hffff, {what, ": DICT_ADDRESS"});
      write_reg(DICT_ADDRESS, 16'(dict_pointer), 0, {what, ": DICT_ADDRESS back"});
      check_reg(HALO_WINDOW, 16'(window), 16'hffff, {what, ": HALO_WINDOW"});
      check_counter(REFUSED, expect_refused, {what, ": REFUSED"});
    endtask

    // ring reset in mid-traffic
    static task automatic run_ring_reset();
      logic [15:0] value;
      logic [15:0] reply;
      logic [63:0] data;
      logic [15:0] address;
      logic [15:0] marker;
      bit          inflight_back;
      int          probe_back;
      int          probe_edge;
      int          prior;
      int          delta;
      bit          putting;
      load_case("basic");
      start_run();
      load_dictionary(0, "ring reset dictionary");
      halo_style = LOCKSTEP;
      set_run(1, "traffic");
      for (int i = 0; i < 4 * event_count; i++)
        push_event(i % event_count);
      address = 16'(dict_pointer);

      for (int step = 0; step < 16; step++) begin
        prior = expect_refused;
        marker = 16'h0900 + 16'(step);
        ring_flush("before a ring reset");
        if (source_pending() == 0)
          fail($sformatf("bench: the events ran out before ring reset step %0d", step));

        // a dictionary write in flight meets the reset
        putting = 1;
        fork
          begin
            ring_put(header_of(0, 0, 1, 0, 0, DICT_WORD), {32'hfeed_0000 + step, $urandom});
            putting = 0;
          end
          begin
            wait_ring(step + 1);
            #0.3;
            rst_ring_n = 1'b0;
            wait_ring(1 + step % 3);
            fork
              begin
                #0.3;
                rst_ring_n = 1'b1;
              end
              begin
                // A DICT_ADDRESS write at the first to the fourth edge after the pin rises, with
                // the input low at the edge before, or later while the cut write still holds the line.
                // Edge 0 is the current one, and a header driven at edge n - 1 arrives at edge n.
                probe_edge = 1;
                while (probe_edge <= (step + step / 4) % 4 || putting || ring_in_valid) begin
                  @(posedge clk_ring);
                  probe_edge++;
                end
                ring_put(header_of(0, 0, 1, 0, 0, DICT_ADDRESS), {48'h0, marker}, 5, 0, 1);
              end
            join
          end
        join
        wait_ring(60);

        inflight_back = 0;
        probe_back = 0;
        while (rx_header.size() > 0) begin
          reply = rx_header.pop_front();
          data  = rx_data.pop_front();
          void'(rx_cycle.pop_front());
          if (reply === header_of(1, 0, 1, 1, 0, DICT_WORD))
            inflight_back = 1;
          else if (reply === header_of(1, 0, 1, 0, 0, DICT_ADDRESS) && data === {48'h0, marker})
            probe_back++;
          else
            fail($sformatf("ring reset step %0d: packet %h %h came back", step, reply, data));
        end

        // the node is in reset up to the third edge after the pin rises
        if (probe_edge <= 3 && probe_back != 0)
          fail($sformatf("ring reset step %0d: a header at edge %0d after rst_ring_n rose was answered",
                         step, probe_edge));
        if (probe_edge > 3 && probe_back != 1)
          fail($sformatf("ring reset step %0d: a header at edge %0d after rst_ring_n rose was answered %0d times",
                         step, probe_edge, probe_back));
        if (probe_edge > 3)
          address = marker;
        check_reg(DICT_ADDRESS, address, 16'hffff, $sformatf("ring reset step %0d, DICT_ADDRESS", step));
        dict_pointer = int'(address);

        // the cut write is refused once at most, never repeated
        read_reg(REFUSED, value, 0, "REFUSED after a ring reset");
        delta = int'(value) - prior;
        if (delta < 0 || delta > 1 || (inflight_back && delta != 1))
          fail($sformatf("ring reset step %0d: REFUSED moved by %0d, response %0s", step, delta,
                         inflight_back ? "seen" : "lost"));
        expect_refused = int'(value);
        info($sformatf("ring reset step %0d: write %s (counted %0d), header at edge %0d %s", step,
                       inflight_back ? "answered" : "lost", delta, probe_edge,
                       probe_back > 0 ? "answered" : "not taken"));
        wait_ring(3);
      end

      // short ring resets around the acknowledge of a write
      for (int reset_edge = 5; reset_edge <= 12; reset_edge++)
        short_reset_meets_acknowledge(reset_edge);

      // a ring reset in the middle of a passing packet, released before its last word
      for (int i = 0; i < 3 * event_count; i++)
        push_event(i % event_count);
      for (int release_after = 0; release_after < 3; release_after++)
        for (int position = 1; position <= 3; position++)
          reset_cuts_packet(release_after, position,
                            $sformatf("ring reset released %0d cycles after data word 0, write header in word %0d",
                                      release_after, position));
      if (source_pending() == 0)
        fail("bench: the events ran out before the last cut packet");
      wait_drained("ring reset traffic");
      set_run(0, "ring reset stop");
      check_quiet_status("ring reset stop");

      // accepted dictionary writes, from the header to the response
      for (int reset_edge = 2; reset_edge <= 20; reset_edge++)
        reset_meets_word_write(reset_edge);
      check_quiet_status("ring reset end");
      audit("ring reset end");
    endtask

  endclass

  initial begin : main
    real limit;
    errors = 0;
    for (int p = 0; p < 4096; p++)
      shadow[p] = 64'h0;
    limit = 3.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit));
    fork
      begin
        #(limit);
        fail("watchdog: the run did not finish");
        Steps::finish_run();
      end
    join_none
    wait (test_name.len() > 0);
    info($sformatf("test %s, clk_core %0.3f ns, clk_ring %0.3f ns", test_name, core_period, ring_period));
    case (test_name)
      "workload":   Steps::run_workload();
      "paced":      Steps::run_paced();
      "framing":    Steps::run_framing();
      "halo":       Steps::run_halo();
      "restart":    Steps::run_restart();
      "dictionary": Steps::run_dictionary();
      "tracks": begin
        Steps::run_case_twice("ties");
        Steps::run_case_twice("clones");
      end
      "selects":    Steps::run_selects();
      "ring":       Steps::run_ring();
      "registers":  Steps::run_registers();
      "core_reset": Steps::run_core_reset();
      "ring_reset": Steps::run_ring_reset();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    Steps::finish_run();
  end

endmodule
