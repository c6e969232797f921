`timescale 1ns/1ps

module fbd_tb;
  import fbd_tb_pkg::*;

  // CTRL is applied within 8 core cycles of reg_ack rising, and the bench sees
  // reg_ack one reg_clk cycle (at least 5 core cycles) late; one cycle is added
  // for edges of the two clocks that coincide
  localparam int CTRL_SETTLE_CYCLES = 8 - 5 + 1;
  localparam int STATUS_SETTLE_REG_CYCLES = 8;
  localparam int FLAG_VISIBLE_REG_CYCLES = 3;
  localparam int CLEAR_VISIBLE_REG_CYCLES = 5;
  localparam int READY_AFTER_RESET_EDGES = 9;
  localparam int LATENCY_LIMIT = 31;
  localparam int FAILURE_LIMIT = 20;
  localparam int WORKLOAD_WINDOW_TILES = 120;

  // a p-plane segment of row 0 that completes in a tile's last beat reaches the pixel port
  // p + 19 cycles later at an idle block (7 to the stream, 3 to the first plane, then the
  // remaining planes, 3 to the bank write and 7 to the beat)
  localparam int SEGMENT_DEPTH = 7 + 3 - 1 + 3 + 7;

  // clocks
  real period_ns;
  logic clk;
  logic reg_clk;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8888;
    end
    forever #(period_ns / 2.0) clk = !clk;
  end

  // odd offset so that the register edges wander across the core cycle
  // In the test_clock run the register side of the bench follows clk, and the reg_clk pin is held
  // low, because scan_mode then clocks the register domain from clk.
  logic register_from_core;
  logic reg_clk_pin;

  initial begin
    register_from_core = $test$plusargs("test=test_clock");
    reg_clk = 0;
    #1.37;
    forever begin
      #2.5;
      if (!register_from_core) begin
        reg_clk = !reg_clk;
      end
    end
  end

  always @(clk) begin
    if (register_from_core) begin
      reg_clk = clk;
    end
  end

  assign reg_clk_pin = register_from_core ? 1'b0 : reg_clk;

  // design
  logic         rst_n;
  logic         reg_rst_n;
  logic         burst_valid;
  logic         burst_ready;
  logic [255:0] burst_data;
  logic         burst_last;
  logic         pixel_valid;
  logic         pixel_ready;
  logic [127:0] pixel_data;
  logic         pixel_last;
  logic         reg_req;
  logic         reg_write;
  logic [3:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  fbd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk_pin),
    .reg_rst_n   (reg_rst_n),
    .burst_valid (burst_valid),
    .burst_ready (burst_ready),
    .burst_data  (burst_data),
    .burst_last  (burst_last),
    .pixel_valid (pixel_valid),
    .pixel_ready (pixel_ready),
    .pixel_data  (pixel_data),
    .pixel_last  (pixel_last),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run state
  string test_name;
  int seed;
  int failures;
  longint cycle;
  longint cycle_limit;
  longint stall_limit;
  longint last_progress;
  int tile_count;

  // burst source
  bit core_reset_request;
  fbd_tile send_q [$];
  int send_beat;
  bit hold_starts;
  int burst_gap_percent;
  int pause_count;
  int first_beats_accepted;
  int tiles_accepted;

  // pixel receiver and scoreboard
  fbd_tile expected_q [$];
  int receive_beat;
  bit [7:0] receive_matches;
  bit pixel_hold;
  int pixel_stall_percent;
  bit held_valid;
  bit [127:0] held_data;
  bit held_last;
  int tiles_checked;
  longint completion_cycle [$];
  longint previous_completion;
  longint burst_stall_cycles;
  bit source_waiting;
  bit resume_tracking;
  longint resume_origin;
  longint resume_cycles [$];
  longint pixel_valid_cycles;

  // core reset tracking
  int core_reset_edges;
  int core_release_edges;
  bit core_reset_acted;
  bit outputs_judged;
  bit first_after_reset;

  // applied CTRL as far as the bench can know it
  bit [3:0] ctrl_register;
  bit window_open;
  bit window_closing;
  longint window_close_cycle;
  bit [7:0] window_mask;

  // latency
  bit measure_latency;
  bit report_latency;
  int latency_count;
  int worst_latency;
  int worst_latency_by_kind [string];

  // register requester
  typedef struct packed {
    logic        write;
    logic [3:0]  address;
    logic [31:0] data;
  } register_access_t;

  bit reg_reset_request;
  bit reg_raise_in_reset;
  register_access_t reg_queue [$];
  int reg_state;
  int reg_wait;
  bit [31:0] reg_result;
  int reg_reset_edges;
  int reg_release_edges;
  bit reg_reset_acted;
  bit reg_judged;
  int lanes;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (t=%0t, cycle %0d)", message, $time, cycle);
    failures++;
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // every bench variable is set here, since gate-level runs start them at random
  initial begin
    failures = 0;
    cycle = 0;
    cycle_limit = 100000;
    stall_limit = 4000;
    last_progress = 0;
    tile_count = 0;
    core_reset_request = 1;
    send_beat = 0;
    hold_starts = 0;
    burst_gap_percent = 0;
    pause_count = 0;
    first_beats_accepted = 0;
    tiles_accepted = 0;
    receive_beat = 0;
    receive_matches = 0;
    pixel_hold = 0;
    pixel_stall_percent = 0;
    held_valid = 0;
    held_data = 0;
    held_last = 0;
    tiles_checked = 0;
    previous_completion = -1;
    burst_stall_cycles = 0;
    source_waiting = 0;
    resume_tracking = 0;
    resume_origin = -1;
    pixel_valid_cycles = 0;
    core_reset_edges = 0;
    core_release_edges = 0;
    core_reset_acted = 0;
    outputs_judged = 0;
    first_after_reset = 0;
    ctrl_register = CTRL_DEFAULT;
    window_open = 0;
    window_closing = 0;
    window_close_cycle = 0;
    window_mask = 0;
    measure_latency = 0;
    report_latency = 0;
    latency_count = 0;
    worst_latency = -1000;
    reg_reset_request = 1;
    reg_raise_in_reset = 0;
    reg_state = 0;
    reg_wait = 0;
    reg_result = 0;
    reg_reset_edges = 0;
    reg_release_edges = 0;
    reg_reset_acted = 0;
    reg_judged = 0;
    lanes = 0;
    rst_n = 0;
    reg_rst_n = 0;
    burst_valid = 0;
    burst_data = 0;
    burst_last = 0;
    pixel_ready = 1;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_mode = $test$plusargs("test=test_clock");
    scan_en = 0;
    scan_in = 0;
  end

  // CTRL changes in flight
  function automatic void ctrl_change_begin(bit [3:0] value);
    if (!window_open) begin
      window_mask = 8'(1) << ctrl_index(ctrl_register);
    end
    window_open = 1;
    window_closing = 0;
    window_mask |= 8'(1) << ctrl_index(value);
  endfunction

  function automatic void ctrl_change_done(bit [3:0] value, int settle);
    ctrl_register = value;
    window_closing = 1;
    window_close_cycle = cycle + settle;
  endfunction

  // burst source
  function automatic bit may_offer();
    if (send_beat == 0 && hold_starts) begin
      return 0;
    end
    if (send_beat == send_q[0].pause_beat && pause_count < send_q[0].pause_cycles) begin
      pause_count++;
      return 0;
    end
    return !random_percent(burst_gap_percent);
  endfunction

  function automatic void accept_beat();
    fbd_tile tile = send_q[0];
    if (burst_data !== tile.beats[send_beat] || burst_last !== (send_beat == tile.beats.size() - 1)) begin
      fail("bench burst source out of step");
    end
    if (send_beat == 0 && first_after_reset) begin
      first_after_reset = 0;
      $display("first beat after core reset accepted %0d edges after rst_n rose", core_release_edges);
      if (core_release_edges > READY_AFTER_RESET_EDGES) begin
        fail($sformatf("first beat after core reset accepted %0d edges after rst_n rose, later than 8 cycles",
                       core_release_edges));
      end
    end
    if (send_beat == 0) begin
      tile.first_accept_cycle = cycle;
      if (window_open) begin
        tile.candidates = window_mask;
      end else begin
        tile.candidates = 8'(1) << ctrl_index(ctrl_register);
        if (!ctrl_register[0]) begin
          fail($sformatf("tile %0d (%s) was accepted while ENABLE = 0", tile.id, tile.kind));
        end
      end
      expected_q.push_back(tile);
      first_beats_accepted++;
    end
    if (send_beat == tile.beats.size() - 1) begin
      tile.last_accept_cycle = cycle;
      tiles_accepted++;
    end
    if (resume_tracking) begin
      if (resume_origin < 0) begin
        resume_origin = cycle;
      end else if (source_waiting) begin
        resume_cycles.push_back(cycle - resume_origin);
      end
    end
    last_progress = cycle;
    pause_count = 0;
    send_beat++;
    if (send_beat == tile.beats.size()) begin
      void'(send_q.pop_front());
      send_beat = 0;
    end
  endfunction

  // scoreboard
  function automatic void check_beat();
    fbd_tile tile = expected_q[0];
    bit [7:0] matching = 0;
    if (receive_beat == 0) begin
      receive_matches = tile.candidates;
    end
    for (int index = 0; index < 8; index++) begin
      if (receive_matches[index] && tile.pixel_beat(receive_beat, index) == pixel_data) begin
        matching[index] = 1;
      end
    end
    if (matching == 0) begin
      int index = 0;
      while (!receive_matches[index] && index < 7) begin
        index++;
      end
      for (int k = 0; k < 4; k++) begin
        bit [31:0] expected = tile.pixel_beat(receive_beat, index) >> (32 * k);
        bit [31:0] seen = pixel_data >> (32 * k);
        if (expected != seen) begin
          fail($sformatf("tile %0d (%s, flags%s) beat %0d pixel %0d: got %08x, expected %08x (CTRL TRANSFORM %0d FORMAT %0d, candidates %02x)",
                         tile.id, tile.kind, flag_names(tile.flags), receive_beat, 4 * (receive_beat % 2) + k,
                         seen, expected, index & 1, index >> 1, receive_matches));
          break;
        end
      end
      matching = receive_matches;
    end
    receive_matches = matching;
    if (pixel_last !== (receive_beat == 15)) begin
      fail($sformatf("tile %0d beat %0d: pixel_last is %0d", tile.id, receive_beat, pixel_last));
    end
    last_progress = cycle;
    receive_beat++;
    if (receive_beat == 16) begin
      longint ahead_done = previous_completion;
      previous_completion = cycle;
      receive_beat = 0;
      void'(expected_q.pop_front());
      tiles_checked++;
      completion_cycle.push_back(cycle);
      // a tile cut by an early burst_last has no latency bound
      if (measure_latency && tile.last_accept_cycle >= 0 && tile.beats.size() >= tile.expected_beats) begin
        int latency = int'(tile.first_valid_cycle - tile.last_accept_cycle);
        if (report_latency) begin
          $display("latency of %s: %0d cycles", tile.kind, latency);
        end
        latency_count++;
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (!worst_latency_by_kind.exists(tile.kind) || latency > worst_latency_by_kind[tile.kind]) begin
          worst_latency_by_kind[tile.kind] = latency;
        end
        if ((tile.expected_latency >= 0 || tile.exact_latency) && latency != tile.expected_latency) begin
          fail($sformatf("tile %0d (%s): latency %0d cycles, expected %0d", tile.id, tile.kind,
                         latency, tile.expected_latency));
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("tile %0d (%s, %0d beats): latency %0d cycles, above %0d; first beat accepted at cycle %0d, last at %0d, first pixel valid at %0d, previous tile done at %0d",
                         tile.id, tile.kind, tile.beats.size(), latency, LATENCY_LIMIT, tile.first_accept_cycle,
                         tile.last_accept_cycle, tile.first_valid_cycle, ahead_done));
        end
      end
    end
  endfunction

  // core clock domain: reset, burst source, pixel receiver
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= !core_reset_request;

    // ports stay shut while the core is in reset, from the third edge of reset
    // to the third edge after it ends (two synchronizer flops, then the port flop)
    if (!rst_n) begin
      core_release_edges = 0;
      if (core_reset_edges < 1000) begin
        core_reset_edges++;
      end
      if (core_reset_edges >= 4) begin
        core_reset_acted = 1;
        outputs_judged = 1;
      end
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 1000) begin
        core_release_edges++;
      end
      if (core_release_edges > 3) begin
        core_reset_acted = 0;
      end
    end
    if (core_reset_acted && (burst_ready || pixel_valid)) begin
      fail($sformatf("burst_ready %0d, pixel_valid %0d while the core is in reset (%0d edges %s)", burst_ready,
                     pixel_valid, rst_n ? core_release_edges : core_reset_edges,
                     rst_n ? "after rst_n rose" : "with rst_n low"));
    end

    if (window_open && window_closing && cycle >= window_close_cycle) begin
      window_open = 0;
    end

    if (burst_valid && !burst_ready) begin
      burst_stall_cycles++;
    end
    if (pixel_valid) begin
      pixel_valid_cycles++;
    end

    // burst source, reset together with the core
    if (!core_reset_request && !rst_n && core_reset_edges >= 4) begin
      first_after_reset = send_q.size() > 0 && !hold_starts && !window_open && ctrl_register[0];
    end
    if (core_reset_request) begin
      if (rst_n) begin
        send_q.delete();
        send_beat = 0;
        pause_count = 0;
        expected_q.delete();
        receive_beat = 0;
      end
      burst_valid <= 0;
      burst_last <= 0;
    end else begin
      if (burst_valid && burst_ready && rst_n) begin
        accept_beat();
      end
      source_waiting = burst_valid && !burst_ready;
      if (burst_valid && !burst_ready) begin
        // hold the beat until it is taken
      end else if (send_q.size() > 0 && may_offer()) begin
        burst_valid <= 1;
        burst_data <= send_q[0].beats[send_beat];
        burst_last <= send_beat == send_q[0].beats.size() - 1;
      end else begin
        burst_valid <= 0;
        burst_data <= random_beat();
        burst_last <= random_word() % 2 == 1;
      end
    end

    // pixel receiver, reset together with the core
    if (core_reset_request || !rst_n) begin
      held_valid = 0;
      receive_beat = 0;
    end else if (outputs_judged) begin
      if (held_valid && (!pixel_valid || pixel_data !== held_data || pixel_last !== held_last)) begin
        fail("a pixel beat changed or was withdrawn before it was taken");
      end
      if (pixel_valid) begin
        if (expected_q.size() == 0) begin
          fail("pixel_valid with no tile outstanding");
        end else if (receive_beat == 0 && !expected_q[0].first_valid_seen) begin
          expected_q[0].first_valid_seen = 1;
          expected_q[0].first_valid_cycle = cycle;
        end
      end
      if (pixel_valid && pixel_ready && expected_q.size() > 0) begin
        check_beat();
      end
      held_valid = pixel_valid && !pixel_ready;
      held_data = pixel_data;
      held_last = pixel_last;
    end
    pixel_ready <= !pixel_hold && !random_percent(pixel_stall_percent);

    // watchdogs
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d core cycles", cycle_limit));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if ((send_q.size() > 0 || expected_q.size() > 0) && !pixel_hold && !core_reset_request &&
        cycle - last_progress > stall_limit) begin
      fail($sformatf("watchdog: no beat moved for %0d cycles with %0d tiles to send and %0d to receive (burst_valid %0d burst_ready %0d pixel_valid %0d pixel_ready %0d, CTRL %x)%s",
                     stall_limit, send_q.size(), expected_q.size(), burst_valid, burst_ready, pixel_valid, pixel_ready,
                     ctrl_register, expected_q.size() == 0 ? "" :
                     $sformatf("; oldest tile %0d (%s) has %0d of 16 beats out", expected_q[0].id, expected_q[0].kind,
                               receive_beat)));
      last_progress = cycle;
    end
  end

  // register clock domain: reset and four-phase requester
  always @(posedge reg_clk) begin
    reg_rst_n <= !reg_reset_request;

    if (!reg_rst_n) begin
      reg_release_edges = 0;
      if (reg_reset_edges < 1000) begin
        reg_reset_edges++;
      end
      if (reg_reset_edges >= 4) begin
        reg_reset_acted = 1;
        reg_judged = 1;
      end
    end else begin
      reg_reset_edges = 0;
      if (reg_release_edges < 1000) begin
        reg_release_edges++;
      end
      if (reg_release_edges > 3) begin
        reg_reset_acted = 0;
      end
    end
    if (reg_reset_acted && reg_ack) begin
      fail($sformatf("reg_ack is high while the register domain is in reset (%0d edges %s)",
                     reg_rst_n ? reg_release_edges : reg_reset_edges, reg_rst_n ? "after reg_rst_n rose" : "with reg_rst_n low"));
    end

    // the register reset returns CTRL to its default, applied well before the reset ends
    if (reg_reset_request && reg_rst_n) begin
      ctrl_change_begin(CTRL_DEFAULT);
      ctrl_register = CTRL_DEFAULT;
    end
    if (!reg_reset_request && !reg_rst_n && window_open && !window_closing) begin
      ctrl_change_done(CTRL_DEFAULT, CTRL_SETTLE_CYCLES);
    end

    if (reg_reset_request && !reg_raise_in_reset) begin
      reg_req <= 0;
      reg_state = 0;
      reg_wait = 0;
    end else begin
      case (reg_state)
        0: begin
          if (reg_judged && reg_ack && !reg_reset_acted) begin
            fail("reg_ack is high with no request");
          end
          if (reg_queue.size() > 0 && !reg_ack) begin
            reg_req <= 1;
            reg_write <= reg_queue[0].write;
            reg_addr <= reg_queue[0].address;
            reg_wdata <= reg_queue[0].data;
            if (reg_queue[0].write && reg_queue[0].address == 0) begin
              ctrl_change_begin(reg_queue[0].data[3:0]);
            end
            reg_state = 1;
            reg_wait = 0;
          end else begin
            reg_req <= 0;
            reg_write <= random_word() % 2 == 1;
            reg_addr <= 4'(random_word());
            reg_wdata <= random_word();
          end
        end
        1: begin
          if (reg_ack) begin
            reg_result = reg_rdata;
            reg_req <= 0;
            if (reg_queue[0].write && reg_queue[0].address == 0) begin
              ctrl_change_done(reg_queue[0].data[3:0], CTRL_SETTLE_CYCLES);
            end
            reg_state = 2;
            reg_wait = 0;
          end else begin
            reg_wait++;
            if (reg_wait == 32) begin
              fail($sformatf("no reg_ack for a request to address %0d", reg_queue[0].address));
            end
          end
        end
        default: begin
          if (!reg_ack) begin
            void'(reg_queue.pop_front());
            reg_state = 0;
            if (reg_queue.size() > 0) begin
              reg_req <= 1;
              reg_write <= reg_queue[0].write;
              reg_addr <= reg_queue[0].address;
              reg_wdata <= reg_queue[0].data;
              if (reg_queue[0].write && reg_queue[0].address == 0) begin
                ctrl_change_begin(reg_queue[0].data[3:0]);
              end
              reg_state = 1;
              reg_wait = 0;
            end
          end else begin
            reg_wait++;
            if (reg_wait == 4) begin
              fail("reg_ack stays high after reg_req fell");
            end
          end
        end
      endcase
    end
  end

  // tile builders
  function automatic fbd_tile new_tile(string kind);
    fbd_tile tile;
    tile_count++;
    tile = new(tile_count, kind);
    return tile;
  endfunction

  function automatic bit [7:0] clamp(int value);
    return value < 0 ? 8'd0 : (value > 255 ? 8'd255 : 8'(value));
  endfunction

  function automatic void fill_row(fbd_tile tile, int row, int mode);
    int base [4];
    int amplitude = 1 << random_range(0, 7);
    int step [4];
    for (int c = 0; c < 4; c++) begin
      base[c] = random_range(0, 255);
      step[c] = random_range(-36, 36);
    end
    for (int i = 0; i < 8; i++) begin
      bit [7:0] pixel [4];
      for (int c = 0; c < 4; c++) begin
        case (mode)
          0: pixel[c] = 8'(random_word());
          1: pixel[c] = clamp(base[c] + random_range(-amplitude, amplitude));
          2: pixel[c] = 8'(base[c]);
          3: pixel[c] = 0;
          default: pixel[c] = clamp(base[c] + i * step[c]);
        endcase
      end
      tile.set_pixel(row, i, pixel[0], pixel[1], pixel[2], pixel[3]);
    end
  endfunction

  // every coefficient nonzero, so that forced precision gives 8p + 8 bits per subblock
  function automatic void fill_row_worst(fbd_tile tile, int row);
    bit good = 0;
    while (!good) begin
      fill_row(tile, row, 0);
      good = 1;
      for (int c = 0; c < 4; c++) begin
        int values [8];
        tile.channel_values(row, c, values);
        if (values[0] == 0) begin
          good = 0;
        end
        for (int i = 1; i < 8; i++) begin
          if (values[i] == values[0]) begin
            good = 0;
          end
        end
      end
    end
  endfunction

  function automatic fbd_tile worst_tile(string kind, bit transform);
    fbd_tile tile = new_tile(kind);
    tile.source_transform = transform;
    for (int row = 0; row < 8; row++) begin
      fill_row_worst(tile, row);
    end
    tile.encode(transform, '{8, 9, 9, 8});
    tile.pack(0);
    if (tile.beats.size() != 12) begin
      fail($sformatf("bench coder: worst-case tile %0d has %0d beats", tile.id, tile.beats.size()));
    end
    return tile;
  endfunction

  // row 0 at worst-case precision, rows 1 to 7 zero, so row 0 ends in the last beat
  function automatic fbd_tile short_tile(string kind, bit transform);
    fbd_tile tile = new_tile(kind);
    tile.source_transform = transform;
    fill_row_worst(tile, 0);
    for (int row = 1; row < 8; row++) begin
      fill_row(tile, row, 3);
    end
    tile.encode(transform, '{0, 0, 0, 0});
    tile.encode_row(0, '{8, 9, 9, 8});
    tile.pack(0);
    return tile;
  endfunction

  // Y, Co and Cg of row 0 at full precision and nothing else, so row 0 fills one payload beat
  function automatic fbd_tile narrow_tile(string kind, bit transform);
    fbd_tile tile = new_tile(kind);
    tile.source_transform = transform;
    fill_row_worst(tile, 0);
    for (int i = 0; i < 8; i++) begin
      tile.source[0][i][3] = 0;
    end
    for (int row = 1; row < 8; row++) begin
      fill_row(tile, row, 3);
    end
    tile.encode(transform, '{0, 0, 0, 0});
    tile.encode_row(0, '{8, 9, 9, 0});
    tile.pack(0);
    return tile;
  endfunction

  // one-plane segments among full ones, so that a lane often starts a one-plane segment
  // while its last result still waits for the group bus
  function automatic fbd_tile thin_tile(string kind);
    fbd_tile tile = new_tile(kind);
    for (int s = 0; s < 32; s++) begin
      int choice = random_range(0, 9);
      int planes = choice < 4 ? 1 : (choice < 5 ? 2 : max_planes(s % 4));
      int coefficient [8];
      for (int i = 0; i < 8; i++) begin
        coefficient[i] = planes == 0 || random_percent(30) ? 0 :
                         random_range(1, (1 << planes) - 1) * (random_percent(50) ? -1 : 1);
      end
      tile.code_subblock(s, coefficient, planes);
    end
    tile.pack(0);
    return tile;
  endfunction

  // one subblock of row 0 at full precision, every other subblock empty
  function automatic fbd_tile single_tile(string kind, int channel);
    fbd_tile tile = new_tile(kind);
    int coefficient [8];
    int planes = max_planes(channel);
    for (int i = 0; i < 8; i++) begin
      coefficient[i] = random_range(1, (1 << planes) - 1) * (random_percent(50) ? -1 : 1);
    end
    tile.code_subblock(channel, coefficient, planes);
    tile.pack(0);
    return tile;
  endfunction

  // no planes and every length 127, so the tile has 16 payload beats and no lane work
  function automatic fbd_tile long_empty_tile(string kind);
    fbd_tile tile = new_tile(kind);
    for (int s = 0; s < 32; s++) begin
      tile.set_subblock(s, 0, 127, {random_word(), random_word(), random_word(), random_word()});
    end
    tile.pack(0);
    return tile;
  endfunction

  function automatic fbd_tile zero_tile(string kind, bit transform);
    fbd_tile tile = new_tile(kind);
    tile.source_transform = transform;
    for (int row = 0; row < 8; row++) begin
      fill_row(tile, row, 3);
    end
    tile.encode(transform, '{0, 0, 0, 0});
    tile.pack(0);
    return tile;
  endfunction

  // coefficients that no real pixel gives, to reach the wrap-around of the inverse transform
  function automatic fbd_tile coefficient_tile(string kind);
    fbd_tile tile = new_tile(kind);
    for (int s = 0; s < 32; s++) begin
      int planes = random_range(0, max_planes(s % 4));
      int coefficient [8];
      for (int i = 0; i < 8; i++) begin
        coefficient[i] = random_percent(25) ? 0 : random_range(0, (1 << planes) - 1) * (random_percent(50) ? -1 : 1);
      end
      tile.code_subblock(s, coefficient, planes);
    end
    tile.pack(0);
    return tile;
  endfunction

  function automatic fbd_tile random_tile(string kind, bit transform);
    fbd_tile tile;
    int mode = random_range(0, 9);
    int minimum [4];
    if (mode == 6) begin
      return worst_tile(kind, transform);
    end
    if (mode == 7) begin
      return coefficient_tile(kind);
    end
    if (mode == 8) begin
      return single_tile(kind, random_range(0, 3));
    end
    tile = new_tile(kind);
    tile.source_transform = transform;
    for (int row = 0; row < 8; row++) begin
      fill_row(tile, row, mode == 9 ? random_range(0, 4) : (mode > 4 ? 4 : mode));
    end
    for (int c = 0; c < 4; c++) begin
      minimum[c] = random_percent(60) ? 0 : random_range(0, max_planes(c));
    end
    tile.encode(transform, minimum);
    tile.pack(0);
    return tile;
  endfunction

  // sequencer helpers; shared state is touched on the falling edges only
  task automatic send(fbd_tile tile);
    string problem = tile.lossless_error();
    if (problem != "") begin
      fail({"bench coder: ", problem});
    end
    if (tile.beats.size() < 1) begin
      fail($sformatf("bench coder: tile %0d has %0d beats", tile.id, tile.beats.size()));
    end
    @(negedge clk);
    send_q.push_back(tile);
  endtask

  task automatic drain(int limit);
    int waited = 0;
    @(negedge clk);
    while (send_q.size() != 0 || expected_q.size() != 0 || burst_valid) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d tiles to send and %0d to receive after %0d cycles", send_q.size(), expected_q.size(), limit));
        break;
      end
    end
  endtask

  task automatic wait_core(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_reg(int count);
    repeat (count) @(negedge reg_clk);
  endtask

  task automatic reg_access(bit write, bit [3:0] address, bit [31:0] data, output bit [31:0] result);
    @(negedge reg_clk);
    reg_queue.push_back({write, address, data});
    while (reg_queue.size() != 0) begin
      @(negedge reg_clk);
    end
    result = reg_result;
  endtask

  task automatic register_write(bit [3:0] address, bit [31:0] data);
    bit [31:0] result;
    reg_access(1, address, data, result);
  endtask

  task automatic reg_expect(bit [3:0] address, bit [31:0] expected, string what);
    bit [31:0] result;
    reg_access(0, address, 0, result);
    if (result !== expected) begin
      fail($sformatf("%s: register %0d reads %08x, expected %08x", what, address, result, expected));
    end
  endtask

  task automatic ctrl_write(bit [3:0] value);
    register_write(0, {28'd0, value});
    @(negedge clk);
    while (window_open) begin
      @(negedge clk);
    end
  endtask

  task automatic status_expect(bit [3:0] flags, string what);
    wait_reg(STATUS_SETTLE_REG_CYCLES);
    reg_expect(1, {24'd0, flags, 4'd0}, {what, ", STATUS"});
  endtask

  // the cleared value must be visible 8 reg_clk cycles after reg_ack rose
  task automatic status_clear(bit [3:0] flags, bit [3:0] remaining, string what);
    register_write(1, {24'd0, flags, 4'd0});
    wait_reg(CLEAR_VISIBLE_REG_CYCLES);
    reg_expect(1, {24'd0, remaining, 4'd0}, {what, ", STATUS after clearing"});
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    core_reset_request = 1;
    wait_core(cycles);
  endtask

  task automatic core_release();
    @(negedge clk);
    core_reset_request = 0;
  endtask

  task automatic wait_mid_tile(int first_beats, int beat);
    while (!(first_beats_accepted >= first_beats && send_beat >= beat)) begin
      @(negedge clk);
    end
  endtask

  task automatic read_lanes(string where);
    bit [31:0] result;
    reg_access(0, 3, 0, result);
    lanes = int'(result);
    if (result > 31 || lanes < 12 || lanes > 15) begin
      fail($sformatf("LANES reads %08x%s, outside 12 to 15", result, where));
    end
  endtask

  // sustained worst-case tiles take at most 272 / L cycles each, or 16 where that is more
  function automatic real rate_limit(int lane_count);
    return (272.0 / lane_count > 16.0) ? 272.0 / lane_count : 16.0;
  endfunction

  // runs
  task automatic run_workload();
    int first;
    int last;
    longint span;
    longint start;
    read_lanes("");
    $display("FIGURE lanes %0d", lanes);
    measure_latency = 1;
    @(negedge clk);
    start = cycle;
    burst_stall_cycles = 0;
    pixel_valid_cycles = 0;
    for (int n = 0; n < 200; n++) begin
      send(worst_tile("workload", 1));
    end
    drain(20000);
    $display("%0d cycles: burst_valid waited on burst_ready in %0d, pixel_valid high in %0d", cycle - start,
             burst_stall_cycles, pixel_valid_cycles);
    // The window is a whole number of the dispatch pattern's period at every lane count (it
    // repeats every 3, 4 or 5 tiles), so the average is exact and not rounded at the edges.
    first = 20;
    last = first + WORKLOAD_WINDOW_TILES;
    if (completion_cycle.size() < last + 10) begin
      fail($sformatf("only %0d tiles completed", completion_cycle.size()));
    end else begin
      span = completion_cycle[last] - completion_cycle[first];
      $display("FIGURE tile_cycles %0.17g", real'(span) / real'(last - first));
      if (real'(span) / real'(last - first) > rate_limit(lanes)) begin
        fail($sformatf("worst-case tiles take %0.3f cycles each, more than %0.3f", real'(span) / real'(last - first),
                       rate_limit(lanes)));
      end
      $display("steady state from tile %0d to tile %0d: %0d cycles for %0d tiles; latency at most %0d cycles", first,
               last, span, last - first, worst_latency);
    end
  endtask

  task automatic run_latency();
    measure_latency = 1;
    begin
      string kinds [4] = '{"idle worst", "idle short", "idle single", "idle zero"};
      foreach (kinds[n]) begin
        case (n)
          0: send(worst_tile(kinds[n], 1));
          1: send(short_tile(kinds[n], 1));
          2: begin
            fbd_tile tile = single_tile(kinds[n], 1);
            tile.expected_latency = SEGMENT_DEPTH + max_planes(1);
            send(tile);
          end
          default: send(zero_tile(kinds[n], 1));
        endcase
        drain(2000);
        wait_core(40);
      end
    end

    // one long segment then a header-only tile right behind it
    for (int channel = 0; channel < 4; channel++) begin
      fbd_tile tile = single_tile("idle single", channel);
      tile.expected_latency = SEGMENT_DEPTH + max_planes(channel);
      send(tile);
      send(zero_tile("zero behind single", 1));
      drain(2000);
      wait_core(40);
    end

    for (int n = 0; n < 24; n++) begin
      send(worst_tile("stream worst", 1));
    end
    drain(4000);
    wait_core(40);

    // short and empty tiles behind a queue of worst-case tiles
    for (int pattern = 0; pattern < 6; pattern++) begin
      for (int n = 0; n < 8; n++) begin
        send(worst_tile("stream worst", 1));
      end
      for (int n = 0; n <= pattern % 3; n++) begin
        if (pattern < 3) begin
          send(short_tile("short behind worst", 1));
        end else begin
          send(zero_tile("zero behind worst", 1));
        end
      end
      send(worst_tile("worst behind short", 1));
      drain(4000);
      wait_core(40);
    end
    for (int n = 0; n < 40; n++) begin
      case (random_range(0, 4))
        0: send(short_tile("mixed short", 1));
        1: send(zero_tile("mixed zero", 1));
        2: send(single_tile("mixed single", random_range(0, 3)));
        default: send(worst_tile("mixed worst", 1));
      endcase
    end
    drain(4000);
    wait_core(40);

    // row 0 completing in a late last beat, with a header-only tile right behind it
    for (int pause = 0; pause <= 24; pause += 4) begin
      for (int shape = 0; shape < 2; shape++) begin
        fbd_tile tile = shape == 0 ? short_tile("paused short", 1) : narrow_tile("paused narrow", 1);
        tile.pause_beat = tile.beats.size() - 1;
        tile.pause_cycles = pause;
        send(tile);
        send(zero_tile("zero behind paused", 1));
        drain(2000);
        wait_core(40);
      end
    end

    foreach (worst_latency_by_kind[kind]) begin
      $display("latency %-20s worst %0d cycles", kind, worst_latency_by_kind[kind]);
    end
    $display("FIGURE latency_cycles %0d", worst_latency);
  endtask

  task automatic run_random();
    for (int n = 0; n < 250; n++) begin
      if (n % 20 == 0) begin
        int gaps [5] = '{0, 10, 30, 60, 90};
        int stalls [6] = '{0, 10, 30, 50, 80, 95};
        @(negedge clk);
        burst_gap_percent = gaps[random_range(0, 4)];
        pixel_stall_percent = stalls[random_range(0, 5)];
      end
      // TRANSFORM and FORMAT change under traffic; tiles near the change may take either value
      if (n % 23 == 11) begin
        bit [3:0] value = {2'(random_word()), 1'(random_word()), 1'b1};
        @(negedge reg_clk);
        reg_queue.push_back({1'b1, 4'd0, 28'd0, value});
      end
      send(random_tile("random", ctrl_register[1]));
      while (send_q.size() > 6) begin
        @(negedge clk);
      end
    end
    drain(40000);

    // short segments back to back at full rate
    @(negedge clk);
    burst_gap_percent = 0;
    pixel_stall_percent = 0;
    for (int n = 0; n < 60; n++) begin
      send(thin_tile("thin"));
      while (send_q.size() > 6) begin
        @(negedge clk);
      end
    end
    drain(10000);
    @(negedge clk);
    burst_gap_percent = 0;
    pixel_stall_percent = 0;
  endtask

  function automatic void randomize_tail(fbd_tile tile, int s);
    int used = int'(tile.header[s][10:4]);
    for (int j = used; j < 128; j++) begin
      tile.segment[s][j] = random_word() % 2 == 1;
    end
  endfunction

  function automatic fbd_tile malformed_tile(int number);
    fbd_tile tile;
    int s;
    int planes;
    if ((number >= 15 && number <= 20) || number == 23) begin
      tile = number == 20 ? zero_tile("late framing", 1) : worst_tile(number < 18 || number == 23 ? "early framing" : "late framing", 1);
      case (number)
        23: tile.pack(1 - tile.expected_beats);
        15: tile.pack(2 - tile.expected_beats);
        16: tile.pack(-tile.expected_beats / 2);
        17: tile.pack(-1);
        18: tile.pack(1);
        19: tile.pack(3);
        default: tile.pack(2);
      endcase
      return tile;
    end
    tile = random_percent(50) ? worst_tile("malformed", 1) : random_tile("malformed", 1);
    if (tile.source_valid == 0) begin
      tile = worst_tile("malformed", 1);
    end
    tile.source_valid = 0;
    case (number)
      0: tile.set_subblock(9, 10, random_range(0, 127), {random_word(), random_word(), random_word(), random_word()});
      1: tile.set_subblock(30, 14, random_range(0, 127), {random_word(), random_word(), random_word(), random_word()});
      2: tile.set_subblock(0, 9, 77, {random_word(), random_word(), random_word(), random_word()});
      3: tile.set_subblock(23, 9, 0, 0);
      4: begin
        tile.set_subblock(3, 12, 40, {random_word(), random_word(), random_word(), random_word()});
        tile.set_subblock(12, 11, 3, {random_word(), random_word(), random_word(), random_word()});
      end
      5: tile.set_constant(15, 8'(random_word()));
      6: tile.set_constant(0, 8'(random_word()));
      7: begin
        for (int row = 0; row < 8; row++) begin
          tile.set_constant(4 * row + 3, 8'(random_word()));
        end
      end
      8, 9, 10, 12, 14: begin
        s = number == 8 ? 5 : (number == 9 ? 10 : (number == 10 ? 31 : (number == 12 ? 16 : 26)));
        planes = int'(tile.header[s][3:0]);
        if (number == 12) begin
          tile.header[s][3:0] = 3;
          tile.header[s][10:4] = 0;
        end else if (number == 8) begin
          tile.header[s][10:4] = 7'(8 * planes - 1 - random_range(0, 6));
        end else if (number == 9) begin
          tile.header[s][10:4] = 7'(8 * planes + 9 + random_range(0, 20));
        end else if (number == 10) begin
          tile.header[s][10:4] = 127;
        end else begin
          // inside 8p to 8p+8 but not the real length, so segments overlap without a flag
          tile.header[s][10:4] = 7'(8 * planes + random_range(0, 7));
        end
        randomize_tail(tile, s);
      end
      11: tile.set_subblock(17, 0, 9, {random_word(), random_word(), random_word(), random_word()});
      13: begin
        tile.set_subblock(17, 0, 8, {random_word(), random_word(), random_word(), random_word()});
        tile.set_subblock(18, 0, random_range(0, 7), {random_word(), random_word(), random_word(), random_word()});
      end
      21: begin
        tile.set_subblock(2, 13, 50, {random_word(), random_word(), random_word(), random_word()});
        tile.header[7][10:4] = 1;
        randomize_tail(tile, 7);
      end
      default: begin
        tile.set_subblock(2, 13, 50, {random_word(), random_word(), random_word(), random_word()});
        tile.set_constant(11, 8'(random_word()));
        tile.header[20][10:4] = 100;
        randomize_tail(tile, 20);
      end
    endcase
    tile.pack(number == 21 ? -3 : (number == 22 ? 2 : 0));
    return tile;
  endfunction

  task automatic run_errors();
    bit [3:0] union_flags = 0;
    bit [31:0] result;
    for (int number = 0; number <= 23; number++) begin
      fbd_tile tile = malformed_tile(number);
      fbd_tile good = random_percent(50) ? worst_tile("good after malformed", 1) : random_tile("good after malformed", 1);
      bit [3:0] expected = tile.flags;
      if ((number <= 4 && !expected[FLAG_HEADER]) || (number >= 5 && number <= 7 && !expected[FLAG_RESERVED]) ||
          ((number >= 8 && number <= 12) && !expected[FLAG_LENGTH]) || ((number == 13 || number == 14) && expected != 0) ||
          (((number >= 15 && number <= 20) || number == 23) && expected != 4'b1000)) begin
        fail($sformatf("bench coder: malformed case %0d gives flags%s", number, flag_names(expected)));
      end
      send(tile);
      send(good);
      while (!tile.first_valid_seen) begin
        @(negedge clk);
      end
      wait_reg(FLAG_VISIBLE_REG_CYCLES);
      reg_access(0, 1, 0, result);
      if (result[7:4] != expected) begin
        fail($sformatf("malformed case %0d: STATUS reads %08x %0d reg_clk cycles after the first pixel beat, expected flags%s",
                       number, result, FLAG_VISIBLE_REG_CYCLES, flag_names(expected)));
      end
      drain(4000);
      status_expect(expected, $sformatf("malformed case %0d (flags%s)", number, flag_names(expected)));
      if (expected != 0) begin
        status_clear(expected, 0, $sformatf("case %0d", number));
      end
    end

    // clear one flag of two, a write of zero, then two clears back to back
    send(malformed_tile(4));
    send(malformed_tile(18));
    drain(4000);
    status_expect(4'b1001, "HEADER and FRAMING");
    status_clear(4'b0001, 4'b1000, "HEADER alone");
    register_write(1, 32'h0000_000f);
    status_expect(4'b1000, "write of zero flags and BUSY");
    send(malformed_tile(6));
    send(malformed_tile(9));
    drain(4000);
    status_expect(4'b1110, "FRAMING, RESERVED and LENGTH");
    register_write(1, 32'h0000_0020);
    register_write(1, 32'h0000_0040);
    register_write(1, 32'h0000_0080);
    wait_reg(CLEAR_VISIBLE_REG_CYCLES);
    reg_expect(1, 0, "three clears back to back");

    // malformed and good tiles mixed under back-pressure
    @(negedge clk);
    burst_gap_percent = 30;
    pixel_stall_percent = 40;
    for (int n = 0; n < 80; n++) begin
      fbd_tile tile = random_percent(40) ? malformed_tile(random_range(0, 23)) : random_tile("good", 1);
      union_flags |= tile.flags;
      send(tile);
      while (send_q.size() > 4) begin
        @(negedge clk);
      end
    end
    drain(20000);
    @(negedge clk);
    burst_gap_percent = 0;
    pixel_stall_percent = 0;
    status_expect(union_flags, "after the mixed stream");
    status_clear(4'hf, 0, "mixed stream");
    run_full_buffer();
    run_late_row0_cut();
  endtask

  // Directed streams whose timing is checked cycle by cycle. Every beat taken after the source
  // waited on burst_ready must come in the cycle that the frozen RTL gives, counted from the
  // stream's first beat. Each stream starts after a core reset, because without it the cycles
  // depend on the traffic before the stream.
  task automatic resumes_begin();
    drain(4000);
    core_reset(8);
    core_release();
    wait_core(40);
    @(negedge clk);
    resume_cycles.delete();
    resume_origin = -1;
    resume_tracking = 1;
  endtask

  task automatic resumes_expect(string what, int expected [$]);
    string seen = "";
    bit mismatch;
    drain(4000);
    resume_tracking = 0;
    foreach (resume_cycles[n]) begin
      seen = {seen, $sformatf(" %0d", resume_cycles[n])};
    end
    $display("%s: beats taken after a wait in cycles%s", what, seen);
    mismatch = resume_cycles.size() != expected.size();
    foreach (expected[n]) begin
      if (n < resume_cycles.size() && resume_cycles[n] != expected[n]) begin
        mismatch = 1;
      end
    end
    if (mismatch) begin
      fail($sformatf("%s: beats taken after a wait in cycles%s, expected %p", what, seen, expected));
    end
  endtask

  // Ten LENGTH tiles of 18 beats fill the buffer behind a held pixel port. Once the port is
  // released the payload reads run back to back, and the source waits on the full buffer until a
  // tile's beats are freed in the cycle after its last payload read.
  localparam int FULL_BUFFER_HOLD = 200;
  localparam int FULL_BUFFER_RESUMES [34] = '{
    4, 25, 46, 67, 88, 109, 130, 132, 134, 136, 138, 140, 142, 144, 146, 148, 150, 152,
    154, 156, 158, 160, 162, 227, 231, 233, 235, 237, 239, 241, 243, 248, 260, 281
  };

  task automatic run_full_buffer();
    int expected [$];
    foreach (FULL_BUFFER_RESUMES[n]) begin
      expected.push_back(FULL_BUFFER_RESUMES[n]);
    end
    resumes_begin();
    pixel_hold = 1;
    for (int n = 0; n < 10; n++) begin
      send(long_empty_tile("full buffer"));
    end
    while (resume_origin < 0) begin
      @(negedge clk);
    end
    wait_core(FULL_BUFFER_HOLD);
    pixel_hold = 0;
    resumes_expect("full buffer", expected);
    status_expect(4'b0100, "full buffer");
    status_clear(4'b0100, 0, "full buffer");
  endtask

  // A LENGTH tile of one payload beat whose row 0 reaches past bit 176 completes row 0 in that
  // beat, and a 9-plane subblock in row 1 gives it a spread of 10. Four tiles cut to header beat
  // 0 follow, the first 40 cycles later, when R has run down, and the others 15 cycles apart,
  // then a header-only tile. F of the cut tiles climbs without reaching the limit of P, so the
  // header-only tile's header beat 1 waits on F once the cut tiles have left. A countdown R that
  // still read 30 at the first cut tile would hold it 7 cycles longer.
  localparam int LATE_ROW0_RESUMES [3] = '{4, 96, 147};

  task automatic run_late_row0_cut();
    fbd_tile tile = new_tile("one beat, late row 0");
    int expected [$];
    foreach (LATE_ROW0_RESUMES[n]) begin
      expected.push_back(LATE_ROW0_RESUMES[n]);
    end
    resumes_begin();
    tile.set_subblock(0, 0, 100, {random_word(), random_word(), random_word(), random_word()});
    tile.set_subblock(1, 0, 100, {random_word(), random_word(), random_word(), random_word()});
    tile.set_subblock(6, 9, 40, {random_word(), random_word(), random_word(), random_word()});
    tile.pack(0);
    send(tile);
    for (int n = 0; n < 4; n++) begin
      tile = new_tile("cut to header beat 0");
      for (int row = 1; row < 4; row++) begin
        for (int c = 1; c < 3; c++) begin
          int coefficient [8];
          for (int i = 0; i < 8; i++) begin
            coefficient[i] = random_range(1, 511) * (random_percent(50) ? -1 : 1);
          end
          tile.code_subblock(4 * row + c, coefficient, 9);
        end
      end
      tile.pack(0);
      tile.pack(1 - tile.expected_beats);
      tile.pause_beat = 0;
      tile.pause_cycles = n == 0 ? 40 : 15;
      send(tile);
    end
    send(zero_tile("header-only behind cut", 1));
    resumes_expect("late row 0 then cut tiles", expected);
    status_expect(4'b1100, "late row 0 then cut tiles");
    status_clear(4'b1100, 0, "late row 0 then cut tiles");
  endtask

  task automatic run_reset_core();
    bit [3:0] values [3] = '{4'h9, 4'hd, 4'h1};
    for (int phase = 0; phase < 3; phase++) begin
      // one CTRL write, then two with the second still crossing when the reset
      // comes, then a write during the reset
      if (phase == 0) begin
        ctrl_write(values[0]);
      end else if (phase == 1) begin
        ctrl_write(4'h5);
      end
      @(negedge clk);
      burst_gap_percent = 20;
      pixel_stall_percent = phase == 2 ? 70 : 20;
      for (int n = 0; n < 8; n++) begin
        send(random_tile("before core reset", ctrl_register[1]));
      end
      wait_mid_tile(first_beats_accepted + 4, 3);
      if (phase == 1) begin
        register_write(0, {28'd0, values[1]});
      end
      core_reset(3);
      wait_reg(FLAG_VISIBLE_REG_CYCLES);
      reg_expect(1, 0, "STATUS during core reset");
      reg_expect(0, {28'd0, ctrl_register}, "CTRL during core reset");
      if (phase == 2) begin
        ctrl_write(values[2]);
      end
      wait_core(6);
      if (window_open) begin
        fail("bench: CTRL window still open at core reset release");
      end
      // the fresh tile is offered in the very cycle that the reset ends
      @(negedge clk);
      burst_gap_percent = 0;
      send_q.push_back(random_tile("first after core reset", ctrl_register[1]));
      core_release();
      reg_queue.push_back({1'b0, 4'd1, 32'd0});
      for (int n = 0; n < 4; n++) begin
        send(random_tile("after core reset", ctrl_register[1]));
      end
      drain(10000);
      @(negedge clk);
      pixel_stall_percent = 0;
      if (tiles_checked == 0) begin
        fail("no tile completed");
      end
    end

    // sticky flags clear with the core
    send(malformed_tile(4));
    drain(4000);
    status_expect(4'b0001, "HEADER before core reset");
    core_reset(8);
    core_release();
    wait_core(20);
    status_expect(0, "after core reset");
    send(worst_tile("after flag reset", ctrl_register[1]));
    drain(4000);

    // a reset while the output is blocked and tiles are queued inside
    @(negedge clk);
    pixel_hold = 1;
    for (int n = 0; n < 4; n++) begin
      send(worst_tile("blocked by reset", ctrl_register[1]));
    end
    wait_core(150);
    core_reset(6);
    @(negedge clk);
    pixel_hold = 0;
    send_q.push_back(zero_tile("first after blocked reset", ctrl_register[1]));
    core_release();
    send(worst_tile("after blocked reset", ctrl_register[1]));
    drain(4000);
    reg_expect(1, 0, "STATUS at the end");
  endtask

  task automatic run_reset_reg();
    for (int phase = 0; phase < 2; phase++) begin
      // one CTRL write before the reset, then two
      if (phase == 0) begin
        ctrl_write(4'h9);
      end else begin
        ctrl_write(4'h5);
        ctrl_write(4'hd);
      end
      @(negedge clk);
      pixel_stall_percent = 10;
      for (int n = 0; n < 6; n++) begin
        send(random_tile("before register reset", ctrl_register[1]));
      end
      wait_mid_tile(first_beats_accepted + 2, 2);
      @(negedge reg_clk);
      reg_reset_request = 1;
      for (int n = 0; n < 6; n++) begin
        send(random_tile("during register reset", 1));
      end
      if (phase == 0) begin
        // a read raised in the very cycle that the reset ends
        wait_reg(6);
        reg_queue.push_back({1'b0, 4'd0, 32'd0});
        reg_reset_request = 0;
      end else begin
        // a read raised during the reset and held, performed once it ends
        wait_reg(3);
        reg_raise_in_reset = 1;
        reg_queue.push_back({1'b0, 4'd0, 32'd0});
        wait_reg(3);
        reg_reset_request = 0;
      end
      while (reg_queue.size() != 0) begin
        @(negedge reg_clk);
      end
      reg_raise_in_reset = 0;
      if (reg_result !== {28'd0, CTRL_DEFAULT}) begin
        fail($sformatf("CTRL reads %08x after register reset", reg_result));
      end
      @(negedge clk);
      while (window_open) begin
        @(negedge clk);
      end
      // tiles started from here must use the default CTRL
      for (int n = 0; n < 6; n++) begin
        send(random_tile("after register reset", 1));
      end
      drain(10000);
      @(negedge clk);
      pixel_stall_percent = 0;
    end

    // sticky flags live in the core and survive a register reset
    send(malformed_tile(6));
    drain(4000);
    status_expect(4'b0010, "RESERVED before register reset");
    @(negedge reg_clk);
    reg_reset_request = 1;
    wait_reg(5);
    reg_reset_request = 0;
    status_expect(4'b0010, "RESERVED after register reset");

    // a clear in flight when the register reset comes may be lost, but the next one works
    @(negedge reg_clk);
    reg_queue.push_back({1'b1, 4'd1, 32'h0000_0020});
    wait_reg(2);
    reg_reset_request = 1;
    wait_reg(5);
    reg_queue.delete();
    reg_reset_request = 0;
    wait_reg(4);
    status_clear(4'b0010, 0, "after register reset");
    reg_expect(0, {28'd0, CTRL_DEFAULT}, "CTRL after register reset");
    send(worst_tile("after register reset", 1));
    drain(4000);
  endtask

  task automatic run_ctrl();
    bit [3:0] sequence_values [8] = '{4'h1, 4'h7, 4'hb, 4'hf, 4'h5, 4'h9, 4'hd, 4'h3};
    // changes at tile boundaries with tiles still in flight behind them
    foreach (sequence_values[n]) begin
      @(negedge clk);
      hold_starts = 1;
      while (send_beat != 0 || burst_valid) begin
        @(negedge clk);
      end
      ctrl_write(sequence_values[n]);
      @(negedge clk);
      hold_starts = 0;
      burst_gap_percent = n % 2 == 0 ? 0 : 40;
      for (int k = 0; k < 3; k++) begin
        send(random_tile($sformatf("CTRL %x", sequence_values[n]), sequence_values[n][1]));
      end
      wait_core(random_range(0, 30));
    end
    drain(10000);

    // a write in the middle of a slow tile leaves that tile on the old value
    @(negedge clk);
    burst_gap_percent = 80;
    send(worst_tile("slow tile", 1));
    wait_mid_tile(first_beats_accepted + 1, 4);
    hold_starts = 1;
    ctrl_write(4'h8 | 4'h1);
    @(negedge clk);
    hold_starts = 0;
    burst_gap_percent = 0;
    send(worst_tile("after mid-tile write", 0));
    drain(4000);

    // ENABLE low: the tile in progress completes, the next one waits at the port
    @(negedge clk);
    burst_gap_percent = 90;
    send(worst_tile("before disable", 0));
    wait_mid_tile(first_beats_accepted + 1, 2);
    hold_starts = 1;
    send(worst_tile("held by disable", 0));
    ctrl_write(4'h8);
    @(negedge clk);
    hold_starts = 0;
    burst_gap_percent = 0;
    while (send_q.size() > 1) begin
      @(negedge clk);
    end
    wait_core(300);
    if (send_q.size() != 1 || send_beat != 0 || expected_q.size() != 0) begin
      fail($sformatf("with ENABLE = 0: %0d tiles to send (beat %0d), %0d to receive", send_q.size(), send_beat,
                     expected_q.size()));
    end
    reg_expect(1, 0, "STATUS with ENABLE = 0 and nothing in flight");
    ctrl_write(4'h9);
    drain(4000);

    // free-running changes: each tile takes one whole CTRL value
    for (int n = 0; n < 30; n++) begin
      if (n % 5 == 2) begin
        @(negedge reg_clk);
        reg_queue.push_back({1'b1, 4'd0, 28'd0, 2'(random_word()), 1'(random_word()), 1'b1});
      end
      send(random_tile("free-running CTRL", ctrl_register[1]));
      while (send_q.size() > 3) begin
        @(negedge clk);
      end
    end
    drain(10000);
    ctrl_write(CTRL_DEFAULT);
  endtask

  // scan_mode high and scan_en low: the register domain runs from clk while tiles decode
  task automatic run_test_clock();
    read_lanes(" with the register domain on clk");
    reg_expect(0, {28'd0, CTRL_DEFAULT}, "CTRL after reset with the register domain on clk");
    register_write(0, 32'h0000_0001);
    reg_expect(0, 32'h1, "CTRL with the register domain on clk");
    ctrl_write(CTRL_DEFAULT);
    reg_expect(0, {28'd0, CTRL_DEFAULT}, "CTRL with the register domain on clk");
    for (int n = 0; n < 6; n++) begin
      send(n % 2 == 0 ? worst_tile("test clock", 1) : short_tile("test clock", 1));
    end
    drain(4000);
  endtask

  task automatic run_registers();
    bit [31:0] result;
    bit [31:0] resets [16];
    for (int address = 0; address < 16; address++) begin
      resets[address] = 0;
    end
    resets[0] = {28'd0, CTRL_DEFAULT};
    read_lanes("");
    resets[3] = lanes;
    for (int address = 0; address < 16; address++) begin
      reg_expect(4'(address), resets[address], "after reset");
    end

    // read-only, reserved and write-only addresses ignore writes
    for (int address = 1; address < 16; address++) begin
      register_write(4'(address), 32'hffff_ffff);
    end
    for (int address = 0; address < 16; address++) begin
      reg_expect(4'(address), resets[address], "after writes of ones");
    end
    register_write(0, 32'hffff_fff1);
    reg_expect(0, 32'h1, "CTRL bits above 3");
    register_write(0, 32'h0000_000e);
    reg_expect(0, 32'he, "CTRL");
    register_write(0, 32'hffff_ffff);
    reg_expect(0, 32'hf, "CTRL");
    ctrl_write(CTRL_DEFAULT);
    reg_expect(0, 32'h3, "CTRL");

    // BUSY while tiles wait at the pixel port, then clear once they have left
    @(negedge clk);
    pixel_hold = 1;
    send(worst_tile("busy", 1));
    send(zero_tile("busy", 1));
    while (tiles_accepted < 2) begin
      @(negedge clk);
    end
    wait_core(60);
    reg_expect(1, 32'h1, "BUSY with tiles held");
    @(negedge clk);
    pixel_hold = 0;
    drain(4000);
    wait_reg(FLAG_VISIBLE_REG_CYCLES);
    reg_expect(1, 32'h0, "BUSY after the tiles left");

    // ABORT is reserved: a COMMAND write under traffic changes nothing
    for (int n = 0; n < 6; n++) begin
      send(random_tile("command under traffic", 1));
    end
    wait_mid_tile(first_beats_accepted + 2, 2);
    register_write(2, 32'h1);
    reg_expect(2, 0, "COMMAND");
    drain(4000);

    // requests back to back with traffic running
    @(negedge clk);
    pixel_stall_percent = 30;
    for (int n = 0; n < 8; n++) begin
      send(random_tile("register traffic", 1));
    end
    for (int n = 0; n < 20; n++) begin
      reg_expect(4'(random_range(0, 15) | 4'h4), 0, "reserved");
      reg_expect(3, resets[3], "LANES");
    end
    drain(10000);
    @(negedge clk);
    pixel_stall_percent = 0;
  endtask

  // vectors from the reference model: the bench decoder must agree with them, then the design with both
  logic [256:0] vector_burst [512];
  logic [128:0] vector_pixel [512];
  logic [15:0] vector_tiles [64];
  logic [15:0] vector_latency [64];
  logic [15:0] vector_pause [64];

  task automatic run_case_file(string name);
    int count;
    int beat = 0;
    int pixel = 0;
    bit [3:0] union_flags = 0;
    for (int i = 0; i < 512; i++) begin
      vector_burst[i] = 0;
      vector_pixel[i] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      vector_tiles[i] = 0;
    end
    $readmemh({"tests/cases/", name, ".burst.hex"}, vector_burst);
    $readmemh({"tests/cases/", name, ".pixel.hex"}, vector_pixel);
    $readmemh({"tests/cases/", name, ".tiles.hex"}, vector_tiles);
    // the model's latency of every tile, 8000 where the tile is cut
    if (report_latency) begin
      for (int i = 0; i < 64; i++) begin
        vector_latency[i] = 16'h8000;
      end
      $readmemh({"tests/cases/", name, ".latency.hex"}, vector_latency);
      $readmemh({"tests/cases/", name, ".pause.hex"}, vector_pause);
      if (vector_latency[0] != vector_tiles[0]) begin
        fail($sformatf("%s: the latency file holds %0d tiles, the vectors %0d", name, vector_latency[0],
                       vector_tiles[0]));
      end
    end
    count = int'(vector_tiles[0]);
    if (count == 0 || count > 63) begin
      fail($sformatf("%s: %0d tiles in the vectors", name, count));
      return;
    end
    for (int n = 1; n <= count; n++) begin
      fbd_tile tile = new_tile($sformatf("%s %0d", name, n));
      bit [3:0] control = vector_tiles[n][3:0];
      int beats = int'(vector_tiles[n][15:8]);
      for (int k = 0; k < beats; k++) begin
        tile.beats.push_back(vector_burst[beat + k][255:0]);
        if (vector_burst[beat + k][256] != (k == beats - 1)) begin
          fail($sformatf("%s tile %0d: burst_last of beat %0d disagrees with the tile length", name, n, k));
        end
      end
      beat += beats;
      if (report_latency && vector_latency[n] != 16'h8000) begin
        tile.expected_latency = int'(signed'(vector_latency[n]));
        tile.exact_latency = 1;
      end
      if (report_latency && vector_pause[n][15:8] != 8'hff) begin
        tile.pause_beat = int'(vector_pause[n][15:8]);
        tile.pause_cycles = int'(vector_pause[n][7:0]);
      end
      tile.decode();
      if (tile.flags != vector_tiles[n][7:4]) begin
        fail($sformatf("bench decoder: %s tile %0d gives flags%s, the vectors%s", name, n, flag_names(tile.flags),
                       flag_names(vector_tiles[n][7:4])));
      end
      for (int k = 0; k < 16; k++) begin
        if (tile.pixel_beat(k, ctrl_index(control)) != vector_pixel[pixel + k][127:0] ||
            vector_pixel[pixel + k][128] != (k == 15)) begin
          fail($sformatf("bench decoder: %s tile %0d beat %0d gives %032x, the vectors %032x", name, n, k,
                         tile.pixel_beat(k, ctrl_index(control)), vector_pixel[pixel + k][127:0]));
          break;
        end
      end
      pixel += 16;
      union_flags |= tile.flags;
      if (control != ctrl_register) begin
        @(negedge clk);
        hold_starts = 1;
        while (send_q.size() != 0 || burst_valid) begin
          @(negedge clk);
        end
        ctrl_write(control);
        @(negedge clk);
        hold_starts = 0;
      end
      send(tile);
    end
    drain(20000);
    status_expect(union_flags, {name, " vectors"});
    if (union_flags != 0) begin
      status_clear(union_flags, 0, name);
    end
  endtask

  task automatic run_cases();
    string names [19] = '{"worst_case", "behind_worst_case", "latency_meet", "latency_cut", "latency_cut_queue",
                          "latency_search", "latency_late_row0", "latency_header_only", "zero", "random_t1_f0",
                          "random_t0_f1", "random_t1_f2", "random_t0_f3", "error_header", "error_reserved",
                          "error_length", "error_length_long", "error_framing_early", "error_framing_late"};
    foreach (names[n]) begin
      @(negedge clk);
      measure_latency = n < 8;
      report_latency = n >= 2 && n < 8;
      pixel_stall_percent = n < 8 ? 0 : 30;
      burst_gap_percent = n < 8 ? 0 : 20;
      run_case_file(names[n]);
    end
    @(negedge clk);
    measure_latency = 0;
    report_latency = 0;
    pixel_stall_percent = 0;
    burst_gap_percent = 0;
    ctrl_write(CTRL_DEFAULT);
  endtask

  task automatic finish_run();
    drain(40000);
    wait_reg(STATUS_SETTLE_REG_CYCLES);
    reg_expect(1, 0, "STATUS at the end of the run");
    if (tiles_checked == 0) begin
      fail("no tile was checked");
    end
    $display("%0d tiles checked, %0d sent, %0d core cycles", tiles_checked, tile_count, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_seed(seed);
    $display("test %s seed %0d clock %0.4f ns", test_name, seed, period_ns);

    // both resets at start, longer than four cycles of either clock
    wait_reg(6);
    @(negedge clk);
    core_reset_request = 0;
    @(negedge reg_clk);
    reg_reset_request = 0;
    wait_reg(4);

    case (test_name)
      "workload": begin
        cycle_limit = 30000;
        run_workload();
      end
      "latency": begin
        cycle_limit = 30000;
        run_latency();
      end
      "random": begin
        cycle_limit = 80000;
        run_random();
      end
      "errors": begin
        cycle_limit = 80000;
        run_errors();
      end
      "reset_core": begin
        cycle_limit = 60000;
        run_reset_core();
      end
      "reset_reg": begin
        cycle_limit = 60000;
        run_reset_reg();
      end
      "ctrl": begin
        cycle_limit = 60000;
        run_ctrl();
      end
      "registers": begin
        cycle_limit = 60000;
        run_registers();
      end
      "cases": begin
        cycle_limit = 60000;
        run_cases();
      end
      "test_clock": begin
        cycle_limit = 30000;
        run_test_clock();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
