module fbd_segment_aligner (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,

  input  logic             row_valid,
  output logic             row_ready,
  input  logic [1:0]       row_slot,
  input  logic [2:0]       row_number,
  input  logic [3:0][3:0]  row_planes,
  input  logic [3:0][6:0]  row_need,
  input  logic [3:0]       row_fetch,
  input  logic [3:0][6:0]  row_first_beat,
  input  logic [3:0][7:0]  row_position,
  input  logic [3:0]       row_spans,

  input  logic             payload_valid,
  input  logic [255:0]     read_data,
  output logic             payload_pop,

  output logic [1:0]       sub_valid,
  input  logic             sub_ready,
  output logic [1:0][1:0]  sub_slot,
  output logic [1:0][4:0]  sub_index,
  output logic [1:0][3:0]  sub_planes,
  output logic [1:0][79:0] sub_data
);

  typedef struct packed {
    logic [1:0] slot;
    logic [4:0] index;
    logic [3:0] planes;
    logic [6:0] need;
    logic       fetch;
    logic [6:0] first_beat;
    logic [7:0] position;
    logic       spans;
  } segment_t;

  localparam int QUEUE_DEPTH = 8;
  localparam int WINDOW_DEPTH = 6;

  segment_t [QUEUE_DEPTH-1:0] queue;
  segment_t [QUEUE_DEPTH-1:0] queue_next;
  segment_t arriving [4];
  segment_t candidate [QUEUE_DEPTH + 2];
  logic [3:0] queue_count;
  logic       push;

  logic [255:0] window [WINDOW_DEPTH];
  logic [255:0] window_input [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] window_load;
  logic [WINDOW_DEPTH-1:0] window_clock;
  logic [2:0]   beat_count;
  logic [6:0]   low_beat;
  logic [6:0]   high_beat;
  logic [511:0] pair;
  logic [591:0] pair_extended;

  segment_t first;
  segment_t second;
  logic     low_valid;
  logic     high_valid;
  logic     first_ready;
  logic     second_ready;
  logic     first_high;
  logic     second_high;
  logic     issue_enable;
  logic     issue_first;
  logic     issue_second;
  logic [1:0] issued;
  logic     advance;

  logic [1:0]          stage_valid;
  logic [1:0][143:0]   stage_data;
  logic [1:0][5:0]     stage_shift;
  logic [1:0][6:0]     stage_need;
  logic [1:0][3:0]     stage_planes;
  logic [1:0][1:0]     stage_slot;
  logic [1:0][4:0]     stage_index;
  logic [1:0][143:0]   coarse;
  logic [1:0][79:0]    cut;
  logic                output_hold;
  logic                stage_hold;

  // segment queue, filled a row at a time
  assign row_ready = queue_count <= 4'(QUEUE_DEPTH - 4);
  assign push = row_valid & row_ready;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      segment_t segment;
      segment.slot = row_slot;
      segment.index = {row_number, k[1:0]};
      segment.planes = row_planes[k];
      segment.need = row_need[k];
      segment.fetch = row_fetch[k];
      segment.first_beat = row_first_beat[k];
      segment.position = row_position[k];
      segment.spans = row_spans[k];
      arriving[k] = segment;
    end
  end

  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH + 2; j++) begin
      candidate[j] = arriving[0];
      if (j < QUEUE_DEPTH) begin
        if (4'(j) < queue_count) begin
          candidate[j] = queue[j];
        end else begin
          for (int k = 1; k < 4; k++) begin
            if (4'(j) == queue_count + 4'(k)) begin
              candidate[j] = arriving[k];
            end
          end
        end
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (4'(j) == queue_count + 4'(k)) begin
            candidate[j] = arriving[k];
          end
        end
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      case (issued)
        2'd1:    queue_next[i] = candidate[i + 1];
        2'd2:    queue_next[i] = candidate[i + 2];
        default: queue_next[i] = candidate[i];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue[i] <= queue_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_count <= 4'd0;
    end else begin
      queue_count <= queue_count - {2'd0, issued} + (push ? 4'd4 : 4'd0);
    end
  end

  // beat window, entries 0 and 1 are the two beats being cut
  assign low_valid = beat_count != 3'd0;
  assign high_valid = beat_count >= 3'd2;

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      window_input[i] = read_data;
      window_load[i] = advance | (payload_valid & (beat_count == 3'(i)));
      // a payload beat loads entry i only at beat_count == i, so the count alone picks the
      // shifted beat and advance stays off the data selects
      if (i + 1 < WINDOW_DEPTH) begin
        if (beat_count > 3'(i + 1)) begin
          window_input[i] = window[i + 1];
        end
      end
    end
  end

  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : beat
    fbd_clock_gate gate (
      .clk         (clk),
      .enable      (window_load[i]),
      .test_enable (scan_en),
      .gated_clk   (window_clock[i])
    );

    logic [255:0] held;

    always_ff @(posedge window_clock[i]) begin
      held <= window_input[i];
    end

    assign window[i] = held;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_count <= 3'd0;
      low_beat <= 7'd0;
      high_beat <= 7'd1;
    end else begin
      beat_count <= beat_count - {2'd0, advance} + {2'd0, payload_valid};
      if (advance) begin
        low_beat <= high_beat;
        high_beat <= high_beat + 7'd1;
      end
    end
  end

  assign payload_pop = advance;

  // issue up to two segments in order
  assign first = queue[0];
  assign second = queue[1];

  // the high-beat matches are registered from the next head pair and next high_beat, so
  // the coarse cut selects from flops instead of a compare
  logic [3:0] match_now;
  logic [3:0] match_up;
  logic [3:0] match_reset;
  logic [3:0] match_next;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      segment_t segment;
      segment = candidate[j];
      match_now[j] = segment.first_beat == high_beat;
      match_up[j] = segment.first_beat == high_beat + 7'd1;
      match_reset[j] = segment.first_beat == 7'd1;
    end
    if (core_reset) begin
      match_next = match_reset;
    end else if (advance) begin
      match_next = match_up;
    end else begin
      match_next = match_now;
    end
  end

  always_ff @(posedge clk) begin
    first_high <= match_next[issued];
    second_high <= match_next[issued + 2'd1];
  end

  // a segment that starts in the high beat is cut while the window moves up
  assign first_ready = (queue_count != 4'd0)
                     & (~first.fetch
                        | ((first.first_beat == low_beat) & low_valid & (~first.spans | high_valid))
                        | (first_high & high_valid & ~first.spans));
  assign second_ready = (queue_count >= 4'd2)
                      & (~second.fetch
                         | ((second.first_beat == low_beat) & low_valid & (~second.spans | high_valid))
                         | (second_high & high_valid & ~second.spans));

  assign output_hold = (sub_valid != 2'b00) & ~sub_ready;
  assign stage_hold = (stage_valid != 2'b00) & output_hold;
  assign issue_enable = ~stage_hold;
  assign issue_first = issue_enable & first_ready;
  assign issue_second = issue_first & second_ready;
  assign issued = {issue_second, issue_first & ~issue_second};

  // drop the low beat once the next segment in order starts beyond it
  always_comb begin
    case (issued)
      2'd0:    advance = (queue_count >= 4'd1) & (queue[0].first_beat != low_beat);
      2'd1:    advance = (queue_count >= 4'd2) & (queue[1].first_beat != low_beat);
      default: advance = (queue_count >= 4'd3) & (queue[2].first_beat != low_beat);
    endcase
    advance = advance & low_valid;
  end

  // coarse cut on 64-bit steps
  assign pair = {window[1], window[0]};
  assign pair_extended = {80'd0, pair};

  always_comb begin
    coarse[0] = pair_extended[64 * {first_high, first.position[7:6]} +: 144];
    coarse[1] = pair_extended[64 * {second_high, second.position[7:6]} +: 144];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= 2'b00;
    end else if (issue_enable) begin
      stage_valid <= {issue_second, issue_first};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_enable) begin
      stage_data <= coarse;
      stage_shift <= {second.position[5:0], first.position[5:0]};
      stage_need <= {second.need, first.need};
      stage_planes <= {second.planes, first.planes};
      stage_slot <= {second.slot, first.slot};
      stage_index <= {second.index, first.index};
    end
  end

  // fine shift and cut to the bits the segment can read
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [79:0] shifted;
      logic [79:0] mask;
      shifted = 80'(stage_data[e] >> stage_shift[e]);
      for (int b = 0; b < 80; b++) begin
        mask[b] = 7'(b) < stage_need[e];
      end
      cut[e] = shifted & mask;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sub_valid <= 2'b00;
    end else if (~output_hold) begin
      sub_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (~output_hold) begin
      sub_data <= cut;
      sub_planes <= stage_planes;
      sub_slot <= stage_slot;
      sub_index <= stage_index;
    end
  end

endmodule
