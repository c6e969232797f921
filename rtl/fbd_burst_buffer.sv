module fbd_burst_buffer #(
  parameter int LANES = 16,
  parameter int LATENCY_LIMIT = 31,
  parameter int LANE_MARGIN = 18,
  parameter int ROW0_DEPTH = 29,
  parameter int STREAM_DEPTH = 22,
  parameter int ARBITRATION_MARGIN = 2,
  parameter int COUNTDOWN_MARGIN = 7,
  parameter int BUSY_PLANES = 2,
  parameter int OUTPUT_BEATS = 16,
  parameter int HEADER_CREDITS = 2,
  parameter int PAYLOAD_CREDITS = 6
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         core_port_reset,

  input  logic         burst_valid,
  output logic         burst_ready,
  input  logic [255:0] burst_data,
  input  logic         burst_last,

  input  logic         ctrl_valid,
  input  logic         ctrl_enable,
  input  logic         ctrl_transform,
  input  logic [1:0]   ctrl_format,

  input  logic [4:0]   lanes_active,
  input  logic         slot_release,
  output logic         core_busy,
  output logic         framing_flag,

  output logic [255:0] read_data,
  output logic         header_valid,
  output logic         header_second,
  output logic [4:0]   header_tile_beats,
  output logic         header_beats_known,
  output logic         header_transform,
  output logic [1:0]   header_format,
  input  logic         header_release,
  output logic         payload_valid,
  input  logic         payload_pop
);

  localparam logic [2:0] HEAD0 = 3'd0;
  localparam logic [2:0] PEEK = 3'd1;
  localparam logic [2:0] SIZE = 3'd2;
  localparam logic [2:0] HEAD1 = 3'd3;
  localparam logic [2:0] PAYLOAD = 3'd4;
  localparam logic [2:0] DROP = 3'd5;

  localparam int THRESHOLD = LATENCY_LIMIT + 1;
  localparam int WINDOW_BITS = 80;
  localparam int WORST_PLANES = 272;
  localparam int OUTPUT_MARGIN = (WORST_PLANES / 4 > OUTPUT_BEATS * (LANES / 4)) ? 1 : 0;
  localparam int AHEAD_LIMIT = LANES * (THRESHOLD - LANE_MARGIN);
  localparam int PREDICTION_LIMIT = 63;
  localparam int AHEAD_CAP = LANES * (PREDICTION_LIMIT - LANE_MARGIN);
  localparam int AHEAD_BITS = $clog2(AHEAD_CAP + 1);
  localparam int LANE_OFFSET = LANES - 1 + LANES * LANE_MARGIN;
  localparam int ZERO_COPIES = 8;
  localparam int ENTRY_CYCLES = 16;
  localparam int STREAM_AFTER_HEADER0 = 27;
  localparam int STREAM_AFTER_BEAT = 23;
  localparam int STREAM_LIMIT = THRESHOLD - STREAM_DEPTH - ARBITRATION_MARGIN;
  localparam int BUSY_LIMIT = LANES * BUSY_PLANES;
  localparam int ROW_DEPTH_OFFSET = 4;
  localparam int OUTPUT_DEPTH = 7;

  // smallest reciprocal that divides exactly below 64 * LANES
  function automatic int reciprocal_shift();
    for (int shift = 0; shift < 24; shift++) begin
      int reciprocal;
      reciprocal = (2 ** shift + LANES - 1) / LANES;
      if ((64 * LANES - 1) * (reciprocal * LANES - 2 ** shift) < 2 ** shift) begin
        return shift;
      end
    end
    return 24;
  endfunction

  localparam int LANE_SHIFT = reciprocal_shift();
  localparam int RECIPROCAL = (2 ** LANE_SHIFT + LANES - 1) / LANES;

  // tiles accepted and not yet released, counted at their first beat
  localparam int TILE_LIMIT = 8;

  logic take;
  logic burst_ready_next;

  logic [2:0] position;
  logic [2:0] effective_position;
  logic [2:0] taken_position;
  logic [2:0] idle_position;
  logic [4:0] payload_index;
  logic [4:0] tile_beats;
  logic       beats_zero;
  logic       peek;

  logic [255:0] input_data;
  logic         input_last;
  logic         input_valid;
  logic         input_presented;
  logic         input_write;
  logic [2:0]   input_role;
  logic [4:0]   input_index;
  logic         input_final;
  logic [6:0]   input_number;
  logic         input_transform;
  logic [1:0]   input_format;
  logic         input_ends;

  logic [6:0] write_number;
  logic [6:0] free_number;
  logic [6:0] used_beats;
  logic       space_ok;
  logic       credit_ok;
  logic       head_open;
  logic       admit;
  logic [3:0] tiles_in_system;

  logic       final_now;
  logic       final_next;
  logic       ready_taken;
  logic       ready_idle;

  logic       header0_end;
  logic       header1_end;
  logic       payload_end;
  logic       framing;
  logic       short_stage;
  logic [2:0] short_tile;
  logic       short_pending;

  logic [15:0][6:0] length_term;
  logic [15:0][3:0] plane_term;
  logic [3:0][8:0]  length_quad_now;
  logic [3:0][5:0]  plane_quad_now;
  logic             lengths_zero_now;
  logic [8:0]       row0_offset_now;
  logic [3:0][8:0]  length_quad0;
  logic [1:0][9:0]  length_half1;
  logic [3:0][5:0]  plane_quad0;
  logic [3:0][5:0]  plane_quad1;
  logic             row0_late;
  logic [3:0][11:1] row_reach_now;
  logic [11:1]      low_rows_reach_now;
  logic [11:1]      high_rows_reach_now;
  logic [3:0]       row0_depth_now;
  logic [3:0]       low_rows_depth_now;
  logic [3:0]       high_rows_depth_now;
  logic [3:0]       row0_depth;
  logic [3:0]       low_rows_depth;
  logic [3:0]       high_rows_depth;
  logic [3:0]       later_depth;
  logic [3:0]       spread;
  logic        header1_zero;
  logic        header0_stage;
  logic [10:0] length_quad0_sum;
  logic [10:0] length_sum1;
  logic [7:0]  plane_quad0_sum;
  logic [7:0]  plane_quad1_sum;
  logic [10:0] length_sum0;
  logic [11:0] total_length;
  logic [4:0]  total_beats;

  logic [3:0] next_tile;
  logic [2:0] current_tile;
  logic [2:0] input_tile;

  logic [6:0] record_base      [TILE_LIMIT];
  logic       record_transform [TILE_LIMIT];
  logic [1:0] record_format    [TILE_LIMIT];
  logic       record_short     [TILE_LIMIT];
  logic [4:0] record_beats     [TILE_LIMIT];
  logic       record_known     [TILE_LIMIT];
  logic [4:0] record_stored    [TILE_LIMIT];
  logic       record_complete  [TILE_LIMIT];

  logic [3:0] header_tile;
  logic       header_step;
  logic [1:0] header_credit;
  logic [2:0] header_slot;
  logic [6:0] header_number;
  logic [2:0] header_slot_next;
  logic       header_step_next;
  logic       header1_available;
  logic       header_request;
  logic       header_issue;
  logic       header_read;

  logic [3:0] payload_tile;
  logic [4:0] fetch_index;
  logic [2:0] fetch_credit;
  logic [2:0] payload_slot;
  logic [6:0] payload_number;
  logic       payload_available;
  logic       payload_started;
  logic       payload_done;
  logic [2:0] following_slot;
  logic [4:0] fetch_index_next;
  logic [1:0] fetch_choice;
  logic [2:0] done_choice;
  logic [2:0] closing_choice;
  logic [2:0] zero_choice;
  logic       fetch_known;
  logic [4:0] current_beats;
  logic       current_complete;
  logic [4:0] current_stored;
  logic [4:0] following_beats;
  logic       following_complete;
  logic [4:0] following_stored;
  logic [2:0] ending_slot;
  logic [4:0] ending_stored;
  logic       ending_any;
  logic       ending_current;
  logic       ending_following;
  logic [2:0] credit_issued;
  logic       payload_next;
  logic [6:0] payload_following;
  logic [6:0] payload_first;
  logic [6:0] payload_first_next;
  logic       payload_closing;
  logic       payload_zero;
  logic       payload_read;
  logic       payload_request;
  logic       payload_issue;

  logic [3:0] retire_tile;
  logic [2:0] retire_slot;
  logic       retire;

  logic         read_enable;
  logic [5:0]   read_address;
  logic         stage0_valid;
  logic         stage0_header;
  logic         stage0_second;
  logic         stage0_zero;
  logic [2:0]   stage0_tile;
  logic         stage1_valid;
  logic         stage1_header;
  logic         stage1_second;
  logic [2:0]   stage1_tile;
  logic         stage2_valid;
  logic         stage2_header;
  logic [255:0] memory_data;
  logic [255:0] read_register;

  logic        take_header1;
  logic        header1_here;
  logic        take_final;
  logic        take_row0;
  logic        row0_index;
  logic [7:0]  header0_planes;
  logic [7:0]  header1_planes;
  logic [12:0] work_kept_sum;
  logic [12:0] work_taken_sum;
  logic [10:0] work_kept;
  logic [10:0] work_taken;
  logic [10:0] work;
  logic [7:0]  newest;
  logic [12:0] ahead_sum;
  logic [AHEAD_BITS-1:0] ahead_next;
  logic [AHEAD_BITS-1:0] ahead;
  logic [LANE_SHIFT+6:0] lane_product;
  logic [6:0]  countdown;
  logic [7:0]  countdown_load;
  logic [7:0]  row0_end;
  logic [7:0]  cut_end;
  logic [7:0]  stream_end;
  logic [3:0]  deepest;
  logic [5:0]  stream_next;
  logic [5:0]  row0_count;
  logic        row0_pending;
  logic [5:0]  row0_term;
  logic [5:0]  lane_prediction;
  logic [6:0]  held_term;
  logic [5:0]  held_limited;
  logic [5:0]  prediction;
  logic [5:0]  prediction_held;
  logic [5:0]  stream;
  logic        take_early;
  logic [3:0]  tiles_next;
  logic [3:0]  draining;
  logic [6:0]  stream_chain;
  logic [5:0]  stream_load;
  logic [6:0]  stream_term;
  logic [5:0]  newest_row0;
  logic [12:0] busy_sum;
  logic        lanes_busy;

  // burst port input register
  assign take = burst_valid & burst_ready;

  always_ff @(posedge clk) begin
    input_data <= burst_data;
    input_last <= burst_last;
    input_transform <= ctrl_transform;
    input_format <= ctrl_format;
    input_role <= effective_position;
    input_index <= payload_index;
    input_final <= final_now;
    input_number <= write_number;
    input_presented <= burst_valid;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      input_valid <= 1'b0;
      input_write <= 1'b0;
    end else begin
      input_valid <= take;
      input_write <= take & (effective_position != DROP);
    end
  end

  // role of the next beat
  // Header beat 1 is held on the port for two cycles while the input register shows it, so that
  // its lengths are summed before it is taken. This relies on a beat staying steady while valid.
  assign input_ends = input_valid & input_last;
  assign effective_position = input_ends ? HEAD0 : position;
  assign peek = (position == PEEK) & input_presented & ~input_valid;
  assign beats_zero = (position == SIZE) ? ((length_sum0 == 11'd0) & header1_zero) : (tile_beats == 5'd0);
  assign final_now = (payload_index + 5'd1) == tile_beats;
  assign final_next = (payload_index + 5'd2) == tile_beats;

  always_comb begin
    case (effective_position)
      HEAD0:   taken_position = PEEK;
      HEAD1:   taken_position = (tile_beats == 5'd0) ? DROP : PAYLOAD;
      PAYLOAD: taken_position = final_now ? DROP : PAYLOAD;
      default: taken_position = DROP;
    endcase
  end

  always_comb begin
    case (effective_position)
      PEEK:    idle_position = peek ? SIZE : PEEK;
      SIZE:    idle_position = HEAD1;
      default: idle_position = effective_position;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      position <= HEAD0;
      payload_index <= 5'd0;
    end else if (take) begin
      position <= taken_position;
      if (effective_position == PAYLOAD) begin
        payload_index <= payload_index + 5'd1;
      end
    end else begin
      position <= idle_position;
      if (position == SIZE) begin
        payload_index <= 5'd0;
      end
    end
  end

  // ready for the next beat
  // A beat taken now may turn out to carry burst_last, so after a take the next beat must also be
  // acceptable as a new tile's first beat.
  assign used_beats = write_number - free_number;
  assign space_ok = used_beats <= 7'd62;
  assign credit_ok = tiles_in_system <= 4'(TILE_LIMIT - 2);
  assign head_open = ctrl_valid & ctrl_enable & credit_ok & space_ok;

  always_comb begin
    case (effective_position)
      HEAD1:   ready_taken = head_open & ((tile_beats != 5'd1) | admit);
      PAYLOAD: ready_taken = head_open & (final_now | ~final_next | admit);
      DROP:    ready_taken = head_open;
      default: ready_taken = 1'b0;
    endcase
  end

  always_comb begin
    case (idle_position)
      HEAD0:   ready_idle = head_open;
      HEAD1:   ready_idle = space_ok & (~beats_zero | admit);
      PAYLOAD: ready_idle = space_ok & (~final_now | admit);
      DROP:    ready_idle = 1'b1;
      default: ready_idle = 1'b0;
    endcase
  end

  assign burst_ready_next = take ? ready_taken : ready_idle;

  always_ff @(posedge clk) begin
    if (core_reset | core_port_reset) begin
      burst_ready <= 1'b0;
    end else begin
      burst_ready <= burst_ready_next;
    end
  end

  // write pointer and tile count
  assign tiles_next = tiles_in_system + {3'd0, take & (effective_position == HEAD0)} - {3'd0, slot_release};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_number <= 7'd0;
      tiles_in_system <= 4'd0;
    end else begin
      if (take & (effective_position != DROP)) begin
        write_number <= write_number + 7'd1;
      end
      tiles_in_system <= tiles_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= tiles_in_system != 4'd0;
    end
  end

  // header sums, in quarters first and totals a cycle later
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [3:0] planes;
      logic       wide;
      planes = input_data[16 * s +: 4];
      wide = (s % 4 == 1) | (s % 4 == 2);
      length_term[s] = (planes == 4'd15) ? 7'd0 : input_data[16 * s + 4 +: 7];
      plane_term[s] = ((planes <= 4'd8) | (wide & (planes == 4'd9))) ? planes : 4'd0;
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      length_quad_now[q] = {2'd0, length_term[4 * q]} + {2'd0, length_term[4 * q + 1]}
                         + {2'd0, length_term[4 * q + 2]} + {2'd0, length_term[4 * q + 3]};
      plane_quad_now[q] = {2'd0, plane_term[4 * q]} + {2'd0, plane_term[4 * q + 1]}
                        + {2'd0, plane_term[4 * q + 2]} + {2'd0, plane_term[4 * q + 3]};
    end
  end

  // row depths for the spread
  // A row's depth from the subblock stream to its last bank write is kept less 4. A segment of
  // p planes takes p + 1 cycles more than an entry without planes, and channels 2 and 3 leave
  // the stream a cycle after channels 0 and 1, so they count at least 1. Bit d of a reach mask is
  // set when the depth is at least d, which turns the maxima into ORs.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [11:1] reach;
      reach = '0;
      for (int d = 1; d < 12; d++) begin
        for (int c = 0; c < 4; c++) begin
          int least;
          least = (c >= 2) ? d - 2 : d - 1;
          reach[d] = reach[d] | ((c >= 2) & (d == 1))
                   | ((plane_term[4 * q + c] != 4'd0) & (int'(plane_term[4 * q + c]) >= least));
        end
      end
      row_reach_now[q] = reach;
    end
  end

  assign low_rows_reach_now = row_reach_now[1] | row_reach_now[2] | row_reach_now[3];
  assign high_rows_reach_now = row_reach_now[0] | low_rows_reach_now;

  function automatic logic [3:0] reach_depth(logic [11:1] reach);
    reach_depth = 4'd0;
    for (int d = 1; d < 12; d++) begin
      if (reach[d]) begin
        reach_depth = 4'(d);
      end
    end
  endfunction

  assign row0_depth_now = reach_depth(row_reach_now[0]);
  assign low_rows_depth_now = reach_depth(low_rows_reach_now);
  assign high_rows_depth_now = reach_depth(high_rows_reach_now);

  assign lengths_zero_now = length_term == '0;
  assign row0_offset_now = {2'd0, length_term[0]} + {2'd0, length_term[1]} + {2'd0, length_term[2]};

  always_ff @(posedge clk) begin
    if (input_valid & (input_role == HEAD0)) begin
      length_quad0 <= length_quad_now;
      plane_quad0 <= plane_quad_now;
      row0_late <= row0_offset_now > 9'(256 - WINDOW_BITS);
      row0_depth <= row0_depth_now;
      low_rows_depth <= low_rows_depth_now;
      high_rows_depth <= 4'd0;
    end
    if (peek) begin
      high_rows_depth <= high_rows_depth_now;
      length_half1[0] <= {1'b0, length_quad_now[0]} + {1'b0, length_quad_now[1]};
      length_half1[1] <= {1'b0, length_quad_now[2]} + {1'b0, length_quad_now[3]};
      plane_quad1 <= plane_quad_now;
      header1_zero <= lengths_zero_now;
    end
  end

  assign length_quad0_sum = {2'd0, length_quad0[0]} + {2'd0, length_quad0[1]} + {2'd0, length_quad0[2]} + {2'd0, length_quad0[3]};
  assign length_sum1 = {1'b0, length_half1[0]} + {1'b0, length_half1[1]};
  assign plane_quad0_sum = {2'd0, plane_quad0[0]} + {2'd0, plane_quad0[1]} + {2'd0, plane_quad0[2]} + {2'd0, plane_quad0[3]};
  assign plane_quad1_sum = {2'd0, plane_quad1[0]} + {2'd0, plane_quad1[1]} + {2'd0, plane_quad1[2]} + {2'd0, plane_quad1[3]};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      header0_stage <= 1'b0;
    end else begin
      header0_stage <= input_valid & (input_role == HEAD0);
    end
    if (header0_stage) begin
      length_sum0 <= length_quad0_sum;
    end
  end

  assign total_length = short_pending ? {1'b0, length_sum0} : {1'b0, length_sum0} + {1'b0, length_sum1};
  assign total_beats = {1'b0, total_length[11:8]} + {4'd0, total_length[7:0] != 8'd0};

  always_ff @(posedge clk) begin
    if (position == SIZE) begin
      tile_beats <= total_beats;
    end
  end

  // tile ends and framing
  assign header0_end = input_valid & (input_role == HEAD0) & input_last;
  assign payload_end = input_valid & (input_role == PAYLOAD) & (input_last | input_final);
  assign header1_end = input_valid & (input_role == HEAD1) & (input_last | (tile_beats == 5'd0));
  assign framing = header0_end
                 | (header1_end & (input_last ^ (tile_beats == 5'd0)))
                 | (payload_end & (input_last ^ input_final));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      framing_flag <= 1'b0;
      short_stage <= 1'b0;
      short_pending <= 1'b0;
    end else begin
      framing_flag <= framing;
      short_stage <= header0_end;
      short_pending <= short_stage;
    end
  end

  // tile records
  assign input_tile = (input_role == HEAD0) ? next_tile[2:0] : current_tile;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      next_tile <= 4'd0;
      current_tile <= 3'd0;
    end else if (input_valid & (input_role == HEAD0)) begin
      next_tile <= next_tile + 4'd1;
      current_tile <= next_tile[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (header0_end) begin
      short_tile <= input_tile;
    end
  end

  // The fetcher reads the following slot's base before that tile arrives. The value is unused
  // then, but a reset keeps gate-level simulation from carrying an unknown into the fetcher.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int t = 0; t < TILE_LIMIT; t++) begin
        record_base[t] <= '0;
      end
    end else if (input_valid & (input_role == HEAD0)) begin
      record_base[input_tile] <= input_number;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid & (input_role == HEAD0)) begin
      record_transform[input_tile] <= input_transform;
      record_format[input_tile] <= input_format;
      record_short[input_tile] <= input_last;
      record_stored[input_tile] <= 5'd0;
    end
    if (position == SIZE) begin
      record_beats[current_tile] <= total_beats;
    end
    if (short_pending) begin
      record_beats[short_tile] <= total_beats;
    end
    if (payload_end) begin
      record_stored[current_tile] <= input_index + 5'd1;
    end
  end

  // A record's flags are cleared when it retires, long before its slot is reused, because the
  // fetcher reads a copy of them that is a cycle old.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int t = 0; t < TILE_LIMIT; t++) begin
        record_known[t] <= 1'b0;
        record_complete[t] <= 1'b0;
      end
    end else begin
      if (retire) begin
        record_known[retire_slot] <= 1'b0;
        record_complete[retire_slot] <= 1'b0;
      end
      if (input_valid & (input_role == HEAD0) & input_last) begin
        record_complete[input_tile] <= 1'b1;
      end
      if (position == SIZE) begin
        record_known[current_tile] <= 1'b1;
      end
      if (short_pending) begin
        record_known[short_tile] <= 1'b1;
      end
      if (payload_end | header1_end) begin
        record_complete[current_tile] <= 1'b1;
      end
    end
  end

  // header fetch, one tile of headers per parser credit
  assign header_slot = header_tile[2:0];

  // Header beat 1 may be read in the cycle after it is taken, because the macro is written at the
  // end of that cycle and read at the end of the next. Reading it early keeps it ahead of the
  // payload reads, which win the port over it.
  assign header1_available = header_step & (write_number != header_number);

  always_comb begin
    header_request = 1'b0;
    header_read = 1'b0;
    if (header_step == 1'b0) begin
      header_request = (header_tile != next_tile) & (header_credit != 2'd0);
      header_read = 1'b1;
    end else if (record_short[header_slot]) begin
      header_request = 1'b1;
    end else begin
      header_request = header1_available;
      header_read = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      header_tile <= 4'd0;
      header_step <= 1'b0;
      header_credit <= 2'(HEADER_CREDITS);
    end else begin
      if (header_issue) begin
        header_step <= ~header_step;
        if (header_step) begin
          header_tile <= header_tile + 4'd1;
        end
      end
      header_credit <= header_credit - {1'b0, header_issue & ~header_step} + {1'b0, header_release};
    end
  end

  // beat number of the next header beat, taken straight from the input register for a new tile
  assign header_slot_next = header_slot + {2'd0, header_issue & header_step};
  assign header_step_next = header_step ^ header_issue;

  always_ff @(posedge clk) begin
    if (input_valid & (input_role == HEAD0) & (input_tile == header_slot_next) & ~header_step_next) begin
      header_number <= input_number;
    end else if (header_step_next) begin
      header_number <= header_number + {6'd0, header_issue};
    end else begin
      header_number <= record_base[header_slot_next];
    end
  end

  // payload fetch, missing beats of a short tile go out as zero beats
  assign payload_slot = payload_tile[2:0];
  assign payload_started = (payload_tile != next_tile) & fetch_known;
  // the fetcher never runs ahead of the input tile, so a beat is written once the two numbers differ
  assign payload_available = payload_number != write_number;
  assign payload_read = ~payload_zero & payload_available;
  assign payload_request = payload_started & ~payload_done & (fetch_credit != 3'd0) & (payload_zero | payload_read);
  // header beat 0 goes first, then payload, then header beat 1, which only rows 4 to 7 need
  assign payload_issue = payload_request & ~(header_request & ~header_step);
  assign header_issue = header_request & ~(payload_request & header_step);

  assign payload_next = (payload_started & payload_done) | (payload_issue & payload_closing);

  always_comb begin
    if (payload_next) begin
      fetch_index_next = 5'd0;
    end else if (payload_issue) begin
      fetch_index_next = fetch_index + 5'd1;
    end else begin
      fetch_index_next = fetch_index;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      payload_tile <= 4'd0;
      fetch_index <= 5'd0;
      fetch_credit <= 3'(PAYLOAD_CREDITS);
    end else begin
      if (payload_next) begin
        payload_tile <= payload_tile + 4'd1;
      end
      fetch_index <= fetch_index_next;
      fetch_credit <= payload_pop ? credit_issued + 3'd1 : credit_issued;
    end
  end

  assign credit_issued = fetch_credit - {2'd0, payload_issue};

  // the fetched tile's record, copied a cycle late to keep the record selection off the fetch path
  assign following_slot = payload_slot + 3'd1;

  // A tile that ends early must be seen as complete in the same cycle as its record, before the
  // next tile's beats can pass the availability test, so its end bypasses the record.
  assign ending_slot = header0_end ? input_tile : current_tile;
  assign ending_stored = payload_end ? input_index + 5'd1 : 5'd0;
  assign ending_any = header0_end | header1_end | payload_end;
  assign ending_current = ending_any & (ending_slot == payload_slot);
  assign ending_following = ending_any & (ending_slot == following_slot);

  assign current_beats = record_beats[payload_slot];
  assign current_complete = record_complete[payload_slot] | ending_current;
  assign current_stored = ending_current ? ending_stored : record_stored[payload_slot];
  assign following_beats = record_beats[following_slot];
  assign following_complete = record_complete[following_slot] | ending_following;
  assign following_stored = ending_following ? ending_stored : record_stored[following_slot];

  // Position flags of the fetcher are registered from the next index. Each is worked out for
  // all three next indices and picked last, so the choice is the only step after the issue.
  // Index 0 belongs to the following tile, the other two to the current one.
  always_comb begin
    done_choice[0] = following_beats == 5'd0;
    closing_choice[0] = following_beats == 5'd1;
    zero_choice[0] = following_complete & (following_stored == 5'd0);
    for (int k = 1; k < 3; k++) begin
      logic [4:0] index;
      index = fetch_index + 5'(k - 1);
      done_choice[k] = index == current_beats;
      closing_choice[k] = (index + 5'd1) == current_beats;
      zero_choice[k] = current_complete & (index >= current_stored);
    end
  end

  assign fetch_choice = payload_next ? 2'd0 : (payload_issue ? 2'd2 : 2'd1);

  always_ff @(posedge clk) begin
    fetch_known <= payload_next ? record_known[following_slot] : record_known[payload_slot];
    payload_done <= done_choice[fetch_choice];
    payload_closing <= closing_choice[fetch_choice];
    payload_zero <= zero_choice[fetch_choice];
  end

  // beat number of the next payload beat, kept ready a cycle ahead of its read
  assign payload_following = payload_number + 7'd1;
  assign payload_first = record_base[payload_slot] + 7'd2;
  assign payload_first_next = record_base[payload_slot + 3'd1] + 7'd2;

  always_ff @(posedge clk) begin
    if (payload_next) begin
      payload_number <= payload_first_next;
    end else if (payload_issue) begin
      payload_number <= payload_following;
    end else if (fetch_index == 5'd0) begin
      payload_number <= payload_first;
    end
  end

  // free a tile's beats once both fetchers have passed it
  assign retire_slot = retire_tile[2:0];
  assign retire = (retire_tile != header_tile) & (retire_tile != payload_tile) & record_complete[retire_slot];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      retire_tile <= 4'd0;
      free_number <= 7'd0;
    end else if (retire) begin
      retire_tile <= retire_tile + 4'd1;
      free_number <= free_number + (record_short[retire_slot] ? 7'd1 : 7'd2) + {2'd0, record_stored[retire_slot]};
    end
  end

  // read port, address and tag stage
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_enable <= 1'b0;
      stage0_valid <= 1'b0;
    end else begin
      read_enable <= (header_issue & header_read) | (payload_issue & payload_read);
      stage0_valid <= header_issue | payload_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (header_issue) begin
      read_address <= header_number[5:0];
      stage0_header <= 1'b1;
      stage0_second <= header_step;
      stage0_zero <= ~header_read;
      stage0_tile <= header_slot;
    end else begin
      read_address <= payload_number[5:0];
      stage0_header <= 1'b0;
      stage0_second <= 1'b0;
      stage0_zero <= payload_zero;
      stage0_tile <= payload_slot;
    end
  end

  // macro k holds bits 64k+63:64k of every beat
  for (genvar k = 0; k < 4; k++) begin : memory
    fbd_sram_64x64 macro (
      .clk           (clk),
      .write_enable  (input_write),
      .write_address (input_number[5:0]),
      .write_data    (input_data[64 * k +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (memory_data[64 * k +: 64])
    );
  end

  // read data and tag stages
  always_ff @(posedge clk) begin
    stage1_header <= stage0_header;
    stage1_second <= stage0_second;
    stage1_tile <= stage0_tile;
    stage2_header <= stage1_header;
    header_second <= stage1_second;
    header_tile_beats <= record_beats[stage1_tile];
    header_beats_known <= stage1_second | record_known[stage1_tile];
    header_transform <= record_transform[stage1_tile];
    header_format <= record_format[stage1_tile];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // A zero beat is cleared on its way into the read register, so the header checks start at a flop.
  // Each copy of the zero flag clears one slice, to keep it off a 256-load net. The copies are
  // marked to keep, because synthesis merges equal flops.
  for (genvar c = 0; c < ZERO_COPIES; c++) begin : zero_copy
    localparam int WIDTH = 256 / ZERO_COPIES;
    logic stage1_zero;

    (* keep *)
    always_ff @(posedge clk) begin
      stage1_zero <= stage0_zero;
    end

    always_ff @(posedge clk) begin
      read_register[WIDTH * c +: WIDTH] <= stage1_zero ? '0 : memory_data[WIDTH * c +: WIDTH];
    end
  end
  assign read_data = read_register;
  assign header_valid = stage2_valid & stage2_header;
  assign payload_valid = stage2_valid & ~stage2_header;

  // admission, beats taken
  assign take_header1 = take & (effective_position == HEAD1);
  assign take_final = take & (effective_position != DROP)
                    & (burst_last | (take_header1 & (tile_beats == 5'd0))
                       | ((effective_position == PAYLOAD) & final_now));
  assign row0_index = row0_late & (tile_beats >= 5'd2);
  assign take_row0 = (take_header1 & (tile_beats == 5'd0))
                   | (take & (effective_position == PAYLOAD) & (payload_index == {4'd0, row0_index}));

  // lane backlog W in planes, and N, the newest tile's planes outside row 0
  // Both outcomes of the port are summed, so burst_valid only selects the result.
  assign header1_here = effective_position == HEAD1;
  assign header0_planes = header0_stage ? plane_quad0_sum : 8'd0;
  assign header1_planes = header1_here ? plane_quad1_sum : 8'd0;
  assign work_kept_sum = {2'd0, work} + {5'd0, header0_planes} - {8'd0, lanes_active};
  assign work_taken_sum = work_kept_sum + {5'd0, header1_planes};

  function automatic logic [10:0] work_limit(logic [12:0] sum);
    if (sum[12]) begin
      work_limit = 11'd0;
    end else if (sum[11]) begin
      work_limit = 11'h7ff;
    end else begin
      work_limit = sum[10:0];
    end
  endfunction

  assign work_kept = work_limit(work_kept_sum);
  assign work_taken = work_limit(work_taken_sum);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      work <= 11'd0;
      newest <= 8'd0;
    end else begin
      work <= take ? work_taken : work_kept;
      if (header0_stage) begin
        newest <= {2'd0, plane_quad0[1]} + {2'd0, plane_quad0[2]} + {2'd0, plane_quad0[3]};
      end else if (take_header1) begin
        newest <= newest + header1_planes;
      end
    end
  end

  // W - N, registered from the next W and N
  // Header beat 1 adds the same planes to W and N, and header beat 0 sets N to the planes it adds
  // to W outside row 0, so neither the port nor the later rows enter the difference. A W that
  // saturates high or low gives the same difference after the limits below. The value is held
  // at AHEAD_CAP, where the lane term alone reaches PREDICTION_LIMIT.
  assign ahead_sum = {2'd0, work} - {8'd0, lanes_active}
                   + (header0_stage ? {7'd0, plane_quad0[0]} : -{5'd0, newest});
  assign ahead_next = ahead_sum[12] ? '0
                    : ((ahead_sum > 13'(AHEAD_CAP)) ? AHEAD_BITS'(AHEAD_CAP) : ahead_sum[AHEAD_BITS-1:0]);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ahead <= '0;
    end else begin
      ahead <= ahead_next;
    end
  end

  // backlog ahead of the newest tile's row 0, for the busy margin
  assign busy_sum = {2'd0, work} - {8'd0, lanes_active}
                  - (header0_stage ? 13'd0 : {5'd0, newest} + {7'd0, newest_row0});

  always_ff @(posedge clk) begin
    if (core_reset) begin
      newest_row0 <= 6'd0;
      lanes_busy <= 1'b0;
    end else begin
      if (header0_stage) begin
        newest_row0 <= plane_quad0[0];
      end
      lanes_busy <= ~busy_sum[12] & (busy_sum[11:0] > 12'(BUSY_LIMIT));
    end
  end

  // the difference relies on header beat 1 never meeting header beat 0 in the sums
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(header0_stage && take_header1));
      assert (!take_header1 || ({1'b0, newest} + {1'b0, header1_planes} <= 9'd255));
    end
  end

  // lane term plus D, ceil(ahead / LANES) + LANE_MARGIN by a reciprocal multiply
  assign lane_product = (LANE_SHIFT + 7)'(ahead * RECIPROCAL + LANE_OFFSET * RECIPROCAL);
  assign lane_prediction = lane_product[LANE_SHIFT +: 6];

  // countdown F to the end of output of every tile taken
  // The output takes 16 beats from the predicted first pixel beat, or one more where a lane group
  // needs more than 16 cycles for its share of a worst-case tile. Every term of P but F assumes a
  // 9-plane row 0, so a later row reaches the output late only after the tile's last stream
  // cycle, and the deepest row then sets the end. A tile cut short by an early burst_last keeps
  // its row spread on P'.
  assign later_depth = (low_rows_depth > high_rows_depth) ? low_rows_depth : high_rows_depth;
  assign spread = (later_depth > row0_depth) ? later_depth - row0_depth : 4'd0;
  assign deepest = (later_depth > row0_depth) ? later_depth : row0_depth;
  assign row0_end = {2'd0, prediction_held} + 8'(OUTPUT_BEATS - 2 + OUTPUT_MARGIN);
  assign stream_end = {2'd0, stream_next} + {4'd0, deepest} + 8'(ROW_DEPTH_OFFSET + OUTPUT_DEPTH);
  assign cut_end = row0_end + {4'd0, spread};

  always_comb begin
    countdown_load = (stream_end > row0_end) ? stream_end : row0_end;
    if (take_early) begin
      countdown_load = cut_end;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      countdown <= 7'd0;
      prediction_held <= 6'd0;
    end else begin
      prediction_held <= prediction;
      if (take_final) begin
        countdown <= countdown_load[7] ? 7'h7f : countdown_load[6:0];
      end else if (countdown != 7'd0) begin
        countdown <= countdown - 7'd1;
      end
    end
  end

  // row 0 countdown R, held above its load value until row 0 of the newest tile is in
  always_ff @(posedge clk) begin
    if (core_reset) begin
      row0_pending <= 1'b0;
      row0_count <= 6'd0;
    end else if (take_row0) begin
      row0_pending <= 1'b0;
      row0_count <= 6'(ROW0_DEPTH - 1);
    end else begin
      if (take & (effective_position == HEAD0)) begin
        row0_pending <= 1'b1;
      end
      if (row0_count != 6'd0) begin
        row0_count <= row0_count - 6'd1;
      end
    end
  end

  assign row0_term = row0_pending ? 6'(ROW0_DEPTH + 1) : row0_count;

  // drain after an early burst_last
  // The cut tile was taken without the check, so no last beat is admitted until it and every
  // tile before it have sent their 16th pixel beat.
  assign take_early = take_final & burst_last & ~(take_header1 & (tile_beats == 5'd0))
                    & ~((effective_position == PAYLOAD) & final_now);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      draining <= 4'd0;
    end else if (take_early) begin
      draining <= tiles_next;
    end else if (draining != 4'd0) begin
      draining <= draining - {3'd0, slot_release};
    end
  end

  // stream countdown S to the end of the subblock stream of every tile taken
  // Every tile holds the stream for 16 cycles, also one cut short by an early burst_last, and
  // its entries are ready 11 cycles after header beat 0 or 7 after any later beat at the latest.
  assign stream_chain = {1'b0, stream} + 7'(ENTRY_CYCLES - 1);
  assign stream_load = stream_chain[6] ? 6'h3f : stream_chain[5:0];

  always_comb begin
    if (effective_position == HEAD0) begin
      stream_next = (stream_load > 6'(STREAM_AFTER_HEADER0 - 1)) ? stream_load : 6'(STREAM_AFTER_HEADER0 - 1);
    end else begin
      stream_next = (stream_load > 6'(STREAM_AFTER_BEAT - 1)) ? stream_load : 6'(STREAM_AFTER_BEAT - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stream <= 6'd0;
    end else if (take_final) begin
      stream <= stream_next;
    end else if (stream != 6'd0) begin
      stream <= stream - 6'd1;
    end
  end

  assign stream_term = {1'b0, stream} + 7'(STREAM_DEPTH);

  // prediction P, cycles to the first pixel beat of a tile whose last beat is taken next cycle
  // The lane term never exceeds the limit, so the limit is applied to the other terms first.
  always_comb begin
    held_term = (countdown > {1'b0, row0_term}) ? countdown : {1'b0, row0_term};
    if (stream_term > held_term) begin
      held_term = stream_term;
    end
  end
  assign held_limited = (held_term > 7'(PREDICTION_LIMIT)) ? 6'(PREDICTION_LIMIT) : held_term[5:0];
  assign prediction = (lane_prediction > held_limited) ? lane_prediction : held_limited;

  // P <= THRESHOLD, term by term so that the divider stays off the burst_ready path
  // F and S are held two cycles lower, because a row 0 result that reaches its group bus while the
  // output still waits for the previous tile's last row is not yet urgent and can queue behind a
  // later row. While the lanes still hold the tiles ahead, the same queueing delays their own rows,
  // so their output can end several cycles after the 16 beats that the load of F allows for, and F
  // is then held seven cycles lower.
  assign admit = (countdown <= 7'(THRESHOLD - ARBITRATION_MARGIN))
               & (~lanes_busy | (countdown <= 7'(THRESHOLD - COUNTDOWN_MARGIN)))
               & (ahead <= AHEAD_BITS'(AHEAD_LIMIT)) & (row0_term <= 6'(THRESHOLD))
               & (stream <= 6'(STREAM_LIMIT)) & (draining == 4'd0);

endmodule
