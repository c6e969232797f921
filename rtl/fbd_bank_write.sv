module fbd_bank_write #(
  parameter int LANES = 16,
  parameter int ZERO_QUEUE_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       lane_result_valid,
  input  logic [LANES-1:0][79:0] lane_result_coefficients,
  input  logic [LANES-1:0][1:0]  lane_result_slot,
  input  logic [LANES-1:0][4:0]  lane_result_index,
  output logic [LANES-1:0]       lane_result_taken,

  input  logic [4:0]             oldest_row,

  input  logic [3:0]             zero_valid,
  input  logic [3:0][1:0]        zero_slot,
  input  logic [3:0][2:0]        zero_row,
  output logic [3:0]             zero_taken,

  output logic [3:0]             bank_write_enable,
  output logic [3:0][4:0]        bank_write_address,
  output logic [3:0][79:0]       bank_write_data
);

  localparam int GROUP_SIZE = (LANES + 3) / 4;
  localparam int ZERO_POINTER_BITS = $clog2(ZERO_QUEUE_DEPTH);

  function automatic logic [GROUP_SIZE-1:0] lowest_lane(input logic [GROUP_SIZE-1:0] requests);
    return requests & (~requests + 1'b1);
  endfunction

  function automatic logic [4:0] lowest_source(input logic [4:0] requests);
    return requests & (~requests + 1'b1);
  endfunction

  // group buses, two-entry queues of {slot, index, coefficients} filled round-robin
  // a result for the row the output waits for takes the urgent register instead and goes
  // ahead of the queue, so that row never waits behind younger results
  logic [1:0]                 result_slot [LANES];
  logic [4:0]                 result_index [LANES];
  logic [79:0]                result_coefficients [LANES];
  logic [GROUP_SIZE-1:0]      lane_request [4];
  logic [GROUP_SIZE-1:0]      lane_urgent [4];
  logic [GROUP_SIZE-1:0]      lane_priority [4];
  logic [GROUP_SIZE-1:0]      lane_masked [4];
  logic [GROUP_SIZE-1:0]      lane_turn [4];
  logic [GROUP_SIZE-1:0]      urgent_pick [4];
  logic [GROUP_SIZE-1:0]      lane_grant [4];
  logic [3:0]                 urgent_push;
  logic [3:0]                 queue_push;
  logic [3:0]                 group_pop;
  logic [3:0]                 queue_pop;
  logic [86:0]                urgent_incoming [4];
  logic [86:0]                queue_incoming [4];
  logic [3:0][1:0]            queue_count;
  logic [3:0]                 queue_read;
  logic [3:0]                 queue_write;
  logic [86:0]                queue_entry [4][2];
  logic [3:0]                 urgent_valid;
  logic [86:0]                urgent_entry [4];
  logic [3:0]                 head_valid;
  logic [86:0]                head [4];
  logic [1:0]                 head_slot [4];
  logic [4:0]                 head_index [4];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      result_slot[l] = lane_result_slot[l];
      result_index[l] = lane_result_index[l];
      result_coefficients[l] = lane_result_coefficients[l];
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int j = 0; j < GROUP_SIZE; j++) begin
        lane_request[g][j] = (4 * j + g < LANES) ? lane_result_valid[(4*j+g)%LANES] : 1'b0;
        lane_urgent[g][j] = lane_request[g][j] && {result_slot[(4*j+g)%LANES], result_index[(4*j+g)%LANES][4:2]} == oldest_row;
      end
      lane_masked[g] = lane_request[g] & lane_priority[g];
      if (lane_masked[g] != '0) begin
        lane_turn[g] = lowest_lane(lane_masked[g]);
      end
      else begin
        lane_turn[g] = lowest_lane(lane_request[g]);
      end
      urgent_pick[g] = lowest_lane(lane_urgent[g]);
      urgent_push[g] = !urgent_valid[g] && lane_urgent[g] != '0;
      if (urgent_push[g]) begin
        lane_grant[g] = urgent_pick[g];
      end
      else if (queue_count[g] == 2'd2) begin
        lane_grant[g] = '0;
      end
      else begin
        lane_grant[g] = lane_turn[g];
      end
      queue_push[g] = !urgent_push[g] && queue_count[g] != 2'd2 && lane_request[g] != '0;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_result_taken[l] = lane_grant[l%4][l/4];
    end
  end

  // the urgent and queue registers load their own pick whenever they have room, so the
  // awaited-row compare reaches only the grant and never the enables of the wide entries
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      urgent_incoming[g] = '0;
      queue_incoming[g] = '0;
      for (int j = 0; j < GROUP_SIZE; j++) begin
        if (4 * j + g < LANES && urgent_pick[g][j]) begin
          urgent_incoming[g] = urgent_incoming[g] | {result_slot[(4*j+g)%LANES], result_index[(4*j+g)%LANES], result_coefficients[(4*j+g)%LANES]};
        end
        if (4 * j + g < LANES && lane_turn[g][j]) begin
          queue_incoming[g] = queue_incoming[g] | {result_slot[(4*j+g)%LANES], result_index[(4*j+g)%LANES], result_coefficients[(4*j+g)%LANES]};
        end
      end
      head_valid[g] = urgent_valid[g] || queue_count[g] != 2'd0;
      head[g] = urgent_valid[g] ? urgent_entry[g] : queue_entry[g][queue_read[g]];
      head_slot[g] = head[g][86:85];
      head_index[g] = head[g][84:80];
      queue_pop[g] = group_pop[g] && !urgent_valid[g];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_count <= '0;
      queue_read <= '0;
      queue_write <= '0;
      urgent_valid <= '0;
      for (int g = 0; g < 4; g++) begin
        lane_priority[g] <= '0;
      end
    end
    else begin
      for (int g = 0; g < 4; g++) begin
        queue_count[g] <= queue_count[g] + 2'(queue_push[g]) - 2'(queue_pop[g]);
        queue_read[g] <= queue_read[g] ^ queue_pop[g];
        queue_write[g] <= queue_write[g] ^ queue_push[g];
        urgent_valid[g] <= urgent_push[g] || (urgent_valid[g] && !group_pop[g]);
        if (queue_push[g]) begin
          lane_priority[g] <= ~((lane_turn[g] << 1) - 1'b1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (!urgent_valid[g]) begin
        urgent_entry[g] <= urgent_incoming[g];
      end
      if (queue_count[g] != 2'd2) begin
        queue_entry[g][queue_write[g]] <= queue_incoming[g];
      end
    end
  end

  // zero writes queue per channel, sized by the dispatch credit
  logic [ZERO_POINTER_BITS-1:0] zero_head [4];
  logic [ZERO_POINTER_BITS:0]   zero_count [4];
  logic [4:0]                   zero_queue [4][ZERO_QUEUE_DEPTH];
  logic [3:0]                   zero_pop;
  logic [ZERO_POINTER_BITS-1:0] zero_tail [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      zero_tail[c] = zero_head[c] + zero_count[c][ZERO_POINTER_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (zero_valid[c]) begin
        zero_queue[c][zero_tail[c]] <= {zero_slot[c], zero_row[c]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int c = 0; c < 4; c++) begin
        zero_head[c] <= '0;
        zero_count[c] <= '0;
      end
      zero_taken <= '0;
    end
    else begin
      for (int c = 0; c < 4; c++) begin
        zero_head[c] <= zero_head[c] + ZERO_POINTER_BITS'(zero_pop[c]);
        zero_count[c] <= zero_count[c] + (ZERO_POINTER_BITS+1)'(zero_valid[c]) - (ZERO_POINTER_BITS+1)'(zero_pop[c]);
      end
      zero_taken <= zero_pop;
    end
  end

  // crossbar, awaited row first, then round-robin over group heads and zero queue
  logic [3:0]  head_awaited;
  logic [3:0]  zero_awaited;
  logic [4:0]  source_request [4];
  logic [4:0]  source_urgent [4];
  logic [4:0]  source_priority [4];
  logic [4:0]  source_masked [4];
  logic [4:0]  source_grant [4];
  logic [3:0]  channel_write;
  logic [4:0]  channel_address [4];
  logic [79:0] channel_data [4];

  // one awaited-row compare per head, to keep the fanout of oldest_row low
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      head_awaited[g] = {head_slot[g], head_index[g][4:2]} == oldest_row;
    end
    for (int c = 0; c < 4; c++) begin
      zero_awaited[c] = zero_queue[c][zero_head[c]] == oldest_row;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int g = 0; g < 4; g++) begin
        source_request[c][g] = head_valid[g] && head_index[g][1:0] == 2'(c);
        source_urgent[c][g] = source_request[c][g] && head_awaited[g];
      end
      source_request[c][4] = zero_count[c] != '0;
      source_urgent[c][4] = source_request[c][4] && zero_awaited[c];
      source_masked[c] = source_request[c] & source_priority[c];
      if (source_urgent[c] != '0) begin
        source_grant[c] = lowest_source(source_urgent[c]);
      end
      else if (source_masked[c] != '0) begin
        source_grant[c] = lowest_source(source_masked[c]);
      end
      else begin
        source_grant[c] = lowest_source(source_request[c]);
      end
      channel_write[c] = source_request[c] != '0;
      zero_pop[c] = source_grant[c][4];
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_pop[g] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        group_pop[g] = group_pop[g] | source_grant[c][g];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      channel_address[c] = zero_queue[c][zero_head[c]];
      channel_data[c] = '0;
      for (int g = 0; g < 4; g++) begin
        if (source_grant[c][g]) begin
          channel_address[c] = {head_slot[g], head_index[g][4:2]};
          channel_data[c] = head[g][79:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_write_enable <= '0;
      for (int c = 0; c < 4; c++) begin
        source_priority[c] <= '0;
      end
    end
    else begin
      bank_write_enable <= channel_write;
      for (int c = 0; c < 4; c++) begin
        if (channel_write[c]) begin
          source_priority[c] <= ~((source_grant[c] << 1) - 1'b1);
        end
      end
    end
  end

  // bank write registers, clocked only on a write to their channel
  logic [3:0] write_clk;

  for (genvar c = 0; c < 4; c++) begin : channel
    logic [4:0]  address_register;
    logic [79:0] data_register;

    fbd_clock_gate write_gate (
      .clk         (clk),
      .enable      (channel_write[c]),
      .test_enable (scan_en),
      .gated_clk   (write_clk[c])
    );

    always_ff @(posedge write_clk[c]) begin
      address_register <= channel_address[c];
      data_register <= channel_data[c];
    end

    assign bank_write_address[c] = address_register;
    assign bank_write_data[c] = data_register;
  end

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      for (int c = 0; c < 4; c++) begin
        assert (!(zero_valid[c] && zero_count[c] == (ZERO_POINTER_BITS+1)'(ZERO_QUEUE_DEPTH) && !zero_pop[c]));
      end
    end
  end

endmodule
