module fbd_lane_dispatch #(
  parameter int LANES = 16,
  parameter int ZERO_QUEUE_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   core_reset,

  input  logic [1:0]             sub_valid,
  output logic                   sub_ready,
  input  logic [1:0][1:0]        sub_slot,
  input  logic [1:0][4:0]        sub_index,
  input  logic [1:0][3:0]        sub_planes,
  input  logic [1:0][79:0]       sub_data,

  input  logic [LANES-1:0]       lane_next_full,
  input  logic [LANES-1:0][3:0]  lane_planes_left,
  input  logic [LANES-1:0]       lane_plane_decoded,
  output logic [LANES-1:0]       load_valid,
  output logic [LANES-1:0][79:0] load_data,
  output logic [LANES-1:0][3:0]  load_planes,
  output logic [LANES-1:0][1:0]  load_slot,
  output logic [LANES-1:0][4:0]  load_index,

  output logic [3:0]             zero_valid,
  output logic [3:0][1:0]        zero_slot,
  output logic [3:0][2:0]        zero_row,
  input  logic [3:0]             zero_taken,

  output logic [4:0]             lanes_active
);

  localparam int GROUP_SIZE = (LANES + 3) / 4;
  localparam int QUEUE_DEPTH = 4;
  localparam int ZERO_COUNT_BITS = $clog2(ZERO_QUEUE_DEPTH + 1);

  // input queue, tags {slot, index, planes} shifted so that the head sits in fixed flops
  logic [10:0] queue_tag [QUEUE_DEPTH];
  logic [79:0] queue_data [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [2:0]  queue_count;
  logic [1:0]  accepted_count;
  logic [10:0] incoming_tag [2];

  logic [10:0] entry_tag [2];
  logic [1:0]  entry_slot [2];
  logic [4:0]  entry_index [2];
  logic [79:0] entry_data [2];
  logic [1:0]  entry_present;
  logic [1:0]  entry_zero;
  logic [1:0]  entry_channel [2];
  logic [1:0]  home_group [2];

  assign accepted_count = (sub_ready && sub_valid[0]) ? (sub_valid[1] ? 2'd2 : 2'd1) : 2'd0;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      incoming_tag[e] = {sub_slot[e], sub_index[e], sub_planes[e]};
    end
  end

  always_ff @(posedge clk) begin
    if (accepted_count != 2'd0) begin
      queue_data[queue_head + queue_count[1:0]] <= sub_data[0];
    end
    if (accepted_count == 2'd2) begin
      queue_data[queue_head + queue_count[1:0] + 2'd1] <= sub_data[1];
    end
  end

  // the home group swaps channels 0 and 1, and 2 and 3, on odd rows, so every group gets
  // one 8-plane and one 9-plane channel per two rows of a worst-case tile and none falls
  // behind and stalls the in-order stream
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_tag[e] = queue_tag[e];
      entry_slot[e] = entry_tag[e][10:9];
      entry_index[e] = entry_tag[e][8:4];
      entry_data[e] = queue_data[queue_head + 2'(e)];
      entry_present[e] = queue_count > 3'(e);
      entry_zero[e] = entry_tag[e][3:0] == 4'd0;
      entry_channel[e] = entry_index[e][1:0];
      home_group[e] = {entry_channel[e][1], entry_channel[e][0] ^ entry_index[e][2]};
    end
  end

  // lane state seen by dispatch
  logic [LANES-1:0]           eligible;
  logic [GROUP_SIZE-1:0]      lane_pick [4];
  logic [3:0]                 group_open;
  logic [3:0]                 group_idle;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      eligible[l] = !lane_next_full[l] && !load_valid[l];
    end
  end

  // within a group the lane with the fewest planes left wins, ties to the lower lane
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_open[g] = 1'b0;
      group_idle[g] = 1'b0;
      for (int j = 0; j < GROUP_SIZE; j++) begin
        lane_pick[g][j] = 1'b0;
        if (4 * j + g < LANES) begin
          lane_pick[g][j] = eligible[4*j+g];
          for (int k = 0; k < GROUP_SIZE; k++) begin
            if (k != j && 4 * k + g < LANES) begin
              if (eligible[4*k+g] && (lane_planes_left[4*k+g] < lane_planes_left[4*j+g] || (lane_planes_left[4*k+g] == lane_planes_left[4*j+g] && k < j))) begin
                lane_pick[g][j] = 1'b0;
              end
            end
          end
          group_open[g] = group_open[g] | eligible[4*j+g];
          group_idle[g] = group_idle[g] | (eligible[4*j+g] && lane_planes_left[4*j+g] == 4'd0);
        end
      end
    end
  end

  // Where two or three groups have a fourth lane (LANES mod 4 of 2 or 3), an idle lane in a
  // group the row has not used takes the segment first, the home group's before the others.
  // Otherwise the segment takes its home group when that has a free lane, waits while the
  // row has not used its home group, and takes the lowest free group only when an idle lane
  // has already given the home group to another segment of its row. With groups of equal
  // size, or one group of four lanes beside three of three, idle lanes are not preferred and
  // every segment goes to its home group: a segment that left it for an idle lane would move
  // a later segment of its row to a group of three lanes that already has its full share of
  // planes.
  localparam bit IDLE_FIRST = (LANES % 4) >= 2;

  function automatic logic [3:0] choose_group(
    input logic [3:0] free,
    input logic [1:0] home,
    input logic [3:0] open,
    input logic [3:0] idle
  );
    logic [3:0] allowed;
    logic [3:0] idle_allowed;
    allowed = free & open;
    idle_allowed = allowed & idle;
    if (idle_allowed != 4'b0) begin
      if (idle_allowed[home]) begin
        return 4'b1 << home;
      end
      return idle_allowed & (~idle_allowed + 4'b1);
    end
    if (allowed[home]) begin
      return 4'b1 << home;
    end
    if (free[home]) begin
      return 4'b0;
    end
    return allowed & (~allowed + 4'b1);
  endfunction

  // groups already holding a segment of the current row
  logic [3:0] row_groups;
  logic [3:0] entry_groups [2];
  logic [3:0] free_groups [2];
  logic [3:0] chosen_group [2];
  logic [1:0] entry_dispatched;
  logic [3:0] row_groups_next;

  // zero entries need a free place in the zero queue of their channel
  logic [3:0][ZERO_COUNT_BITS-1:0] zero_count;
  logic [3:0]      zero_room;
  logic [3:0]      zero_send;
  logic [3:0][1:0] zero_send_slot;
  logic [3:0][2:0] zero_send_row;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      zero_room[c] = zero_count[c] < ZERO_COUNT_BITS'(ZERO_QUEUE_DEPTH);
    end
  end

  always_comb begin
    entry_groups[0] = (entry_channel[0] == 2'd0) ? 4'b0 : row_groups;
    free_groups[0] = ~entry_groups[0];
    chosen_group[0] = choose_group(free_groups[0], home_group[0], group_open, IDLE_FIRST ? group_idle : 4'b0);

    if (entry_zero[0]) begin
      entry_dispatched[0] = entry_present[0] && zero_room[entry_channel[0]];
      entry_groups[1] = (entry_channel[1] == 2'd0) ? 4'b0 : entry_groups[0];
      free_groups[1] = ~entry_groups[1];
    end
    else begin
      entry_dispatched[0] = entry_present[0] && (chosen_group[0] != 4'b0);
      entry_groups[1] = (entry_channel[1] == 2'd0) ? 4'b0 : (entry_groups[0] | chosen_group[0]);
      free_groups[1] = ~entry_groups[1] & ~chosen_group[0];
    end
    chosen_group[1] = choose_group(free_groups[1], home_group[1], group_open, IDLE_FIRST ? group_idle : 4'b0);

    if (entry_zero[1]) begin
      entry_dispatched[1] = entry_dispatched[0] && entry_present[1] && zero_room[entry_channel[1]] && !(entry_zero[0] && entry_channel[0] == entry_channel[1]);
    end
    else begin
      entry_dispatched[1] = entry_dispatched[0] && entry_present[1] && (chosen_group[1] != 4'b0);
    end

    if (entry_dispatched[1]) begin
      row_groups_next = entry_groups[1] | (entry_zero[1] ? 4'b0 : chosen_group[1]);
    end
    else if (entry_dispatched[0]) begin
      row_groups_next = entry_groups[0] | (entry_zero[0] ? 4'b0 : chosen_group[0]);
    end
    else begin
      row_groups_next = row_groups;
    end
  end

  // queue state for each number of entries taken, selected late by the dispatch result
  logic [10:0] shifted_tag [3][QUEUE_DEPTH];
  logic [2:0] count_after [3];
  logic [2:0] ready_after;
  logic [2:0] count_next;
  logic       ready_next;
  logic [1:0] head_next;

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      count_after[d] = queue_count - 3'(d) + 3'(accepted_count);
      ready_after[d] = count_after[d] <= 3'(QUEUE_DEPTH - 2);
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        shifted_tag[d][k] = (k + d < QUEUE_DEPTH) ? queue_tag[(k+d)%QUEUE_DEPTH] : queue_tag[0];
        if (3'(k + d) == queue_count) begin
          shifted_tag[d][k] = incoming_tag[0];
        end
        if (3'(k + d) == queue_count + 3'd1) begin
          shifted_tag[d][k] = incoming_tag[1];
        end
      end
    end

    if (entry_dispatched[1]) begin
      count_next = count_after[2];
      ready_next = ready_after[2];
      head_next = queue_head + 2'd2;
    end
    else if (entry_dispatched[0]) begin
      count_next = count_after[1];
      ready_next = ready_after[1];
      head_next = queue_head + 2'd1;
    end
    else begin
      count_next = count_after[0];
      ready_next = ready_after[0];
      head_next = queue_head;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (entry_dispatched[1]) begin
        queue_tag[k] <= shifted_tag[2][k];
      end
      else if (entry_dispatched[0]) begin
        queue_tag[k] <= shifted_tag[1][k];
      end
      else begin
        queue_tag[k] <= shifted_tag[0][k];
      end
    end
  end

  // sub_ready is a flop, so it promises room for two entries in the next cycle
  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_head <= '0;
      queue_count <= '0;
      sub_ready <= 1'b0;
      row_groups <= '0;
    end
    else begin
      queue_head <= head_next;
      queue_count <= count_next;
      sub_ready <= ready_next;
      row_groups <= row_groups_next;
    end
  end

  // refill registers, one per group
  logic [3:0]                 refill_valid;
  logic [GROUP_SIZE-1:0]      refill_lane [4];
  logic [10:0]                refill_tag [4];
  logic [79:0]                refill_data [4];

  // a lane reads the refill registers only with load_valid, so they load every cycle and
  // the dispatch result reaches only the valid flops, not the wide enables
  logic [3:0] refill_first;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      refill_first[g] = !entry_zero[0] && chosen_group[0][g];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (refill_first[g]) begin
        refill_tag[g] <= entry_tag[0];
        refill_data[g] <= entry_data[0];
      end
      else begin
        refill_tag[g] <= entry_tag[1];
        refill_data[g] <= entry_data[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      refill_valid <= '0;
      for (int g = 0; g < 4; g++) begin
        refill_lane[g] <= '0;
      end
    end
    else begin
      for (int g = 0; g < 4; g++) begin
        refill_valid[g] <= (entry_dispatched[0] && !entry_zero[0] && chosen_group[0][g]) || (entry_dispatched[1] && !entry_zero[1] && chosen_group[1][g]);
        refill_lane[g] <= lane_pick[g];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      load_valid[l] = refill_valid[l%4] && refill_lane[l%4][l/4];
      load_data[l] = refill_data[l%4];
      load_slot[l] = refill_tag[l%4][10:9];
      load_index[l] = refill_tag[l%4][8:4];
      load_planes[l] = refill_tag[l%4][3:0];
    end
  end

  // direct zero writes
  logic [1:0] zero_entry;

  assign zero_entry[0] = entry_dispatched[0] && entry_zero[0];
  assign zero_entry[1] = entry_dispatched[1] && entry_zero[1];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (zero_entry[1] && entry_channel[1] == 2'(c)) begin
        zero_send[c] = 1'b1;
        zero_send_slot[c] = entry_slot[1];
        zero_send_row[c] = entry_index[1][4:2];
      end
      else begin
        zero_send[c] = zero_entry[0] && entry_channel[0] == 2'(c);
        zero_send_slot[c] = entry_slot[0];
        zero_send_row[c] = entry_index[0][4:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      zero_valid <= '0;
      zero_count <= '0;
    end
    else begin
      zero_valid <= zero_send;
      for (int c = 0; c < 4; c++) begin
        zero_count[c] <= zero_count[c] + ZERO_COUNT_BITS'(zero_send[c]) - ZERO_COUNT_BITS'(zero_taken[c]);
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (zero_send[c]) begin
        zero_slot[c] <= zero_send_slot[c];
        zero_row[c] <= zero_send_row[c];
      end
    end
  end

  // decode activity for admission control, one cycle behind the lanes' own flags
  logic [4:0] decoded_sum;

  always_comb begin
    decoded_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      decoded_sum = decoded_sum + 5'(lane_plane_decoded[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lanes_active <= '0;
    end
    else begin
      lanes_active <= decoded_sum;
    end
  end

endmodule
