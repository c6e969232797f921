module fbd_decode_lane (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        load_valid,
  input  logic [79:0] load_data,
  input  logic [3:0]  load_planes,
  input  logic [1:0]  load_slot,
  input  logic [4:0]  load_index,

  output logic        next_full,
  output logic [3:0]  planes_left,
  output logic        plane_decoded,

  output logic        result_valid,
  output logic [79:0] result_coefficients,
  output logic [1:0]  result_slot,
  output logic [4:0]  result_index,
  input  logic        result_taken
);

  logic        gated_clk;

  logic        current_valid;
  logic [3:0]  current_planes;
  logic [79:0] window;
  logic [7:0]  significant;
  logic [7:0]  negative;
  logic [8:0]  magnitude [8];
  logic [1:0]  current_slot;
  logic [4:0]  current_index;

  logic        next_valid;
  logic [79:0] next_data;
  logic [3:0]  next_planes;
  logic [1:0]  next_slot;
  logic [4:0]  next_index;

  logic        last_plane;
  logic        advance;
  logic        finish;
  logic        current_free;
  logic        take_next;
  logic        take_load;
  logic        start;
  logic        store_next;

  logic [8:0]  offset [9];
  logic [8:0]  upper_offset [5][5];
  logic [7:0]  plane_bits;
  logic [7:0]  sign_bits;
  logic [7:0]  negative_next;
  logic [8:0]  magnitude_next [8];
  logic [79:0] window_shifted;

  // bit offset of each coefficient within the plane, one-hot
  function automatic logic [8:0] step_offset(
    input logic [8:0]  offset_in,
    input logic        already_significant,
    input logic [15:0] head,
    input int          coefficient
  );
    logic [8:0] offset_out;
    offset_out = '0;
    for (int o = 0; o < 8; o++) begin
      if (already_significant || !head[coefficient+o]) begin
        offset_out[o] = offset_out[o] | offset_in[o];
      end
      else begin
        offset_out[o+1] = offset_out[o+1] | offset_in[o];
      end
    end
    return offset_out;
  endfunction

  // lower four coefficients
  always_comb begin
    offset[0] = 9'b1;
    for (int i = 0; i < 4; i++) begin
      offset[i+1] = step_offset(offset[i], significant[i], window[15:0], i);
    end
  end

  // upper four coefficients for every lower result
  always_comb begin
    for (int s = 0; s < 5; s++) begin
      upper_offset[s][0] = 9'b1 << s;
      for (int i = 4; i < 8; i++) begin
        upper_offset[s][i-3] = step_offset(upper_offset[s][i-4], significant[i], window[15:0], i);
      end
    end
  end

  always_comb begin
    for (int i = 5; i < 9; i++) begin
      offset[i] = '0;
      for (int s = 0; s < 5; s++) begin
        if (offset[4][s]) begin
          offset[i] = offset[i] | upper_offset[s][i-4];
        end
      end
    end
  end

  // bits read by each coefficient
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      plane_bits[i] = |(offset[i] & window[i +: 9]);
      sign_bits[i] = |(offset[i] & window[i+1 +: 9]);
      negative_next[i] = negative[i] | (!significant[i] & plane_bits[i] & sign_bits[i]);
      magnitude_next[i] = {magnitude[i][7:0], plane_bits[i]};
    end
  end

  // next window, one of nine shifts by 8 plus the newly significant count
  always_comb begin
    window_shifted = '0;
    for (int k = 0; k < 9; k++) begin
      if (offset[8][k]) begin
        window_shifted = window_shifted | (window >> (8 + k));
      end
    end
  end

  // segment sequencing
  assign last_plane = current_planes == 4'd1;
  // the last plane waits for an empty result register without looking at result_taken,
  // which keeps the group arbiter out of the plane loop at the cost of a cycle after a
  // one-plane segment
  assign advance = current_valid && (!last_plane || !result_valid);
  assign finish = advance && last_plane;
  assign current_free = !current_valid || finish;
  assign take_next = current_free && next_valid;
  assign take_load = current_free && !next_valid && load_valid;
  assign start = take_next || take_load;
  assign store_next = load_valid && !take_load;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      current_valid <= 1'b0;
      current_planes <= '0;
      next_valid <= 1'b0;
      result_valid <= 1'b0;
      plane_decoded <= 1'b0;
    end
    else begin
      current_valid <= start || (current_valid && !finish);
      next_valid <= store_next || (next_valid && !take_next);
      result_valid <= finish || (result_valid && !result_taken);
      plane_decoded <= advance;
      if (take_next) begin
        current_planes <= next_planes;
      end
      else if (take_load) begin
        current_planes <= load_planes;
      end
      else if (advance) begin
        current_planes <= current_planes - 4'd1;
      end
    end
  end

  // datapath flops run only while the lane holds work
  fbd_clock_gate datapath_gate (
    .clk         (clk),
    .enable      (current_valid || next_valid || load_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (take_next) begin
      window <= next_data;
      current_slot <= next_slot;
      current_index <= next_index;
    end
    else if (take_load) begin
      window <= load_data;
      current_slot <= load_slot;
      current_index <= load_index;
    end
    else if (advance) begin
      window <= window_shifted;
    end

    if (start) begin
      significant <= '0;
      negative <= '0;
      for (int i = 0; i < 8; i++) begin
        magnitude[i] <= '0;
      end
    end
    else if (advance) begin
      significant <= significant | plane_bits;
      negative <= negative_next;
      for (int i = 0; i < 8; i++) begin
        magnitude[i] <= magnitude_next[i];
      end
    end

    if (store_next) begin
      next_data <= load_data;
      next_planes <= load_planes;
      next_slot <= load_slot;
      next_index <= load_index;
    end

    if (finish) begin
      result_slot <= current_slot;
      result_index <= current_index;
      for (int i = 0; i < 8; i++) begin
        result_coefficients[10*i +: 10] <= {negative_next[i], magnitude_next[i]};
      end
    end
  end

  assign next_full = next_valid;
  assign planes_left = current_planes;

  // dispatch never sends to a lane that holds two segments
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(load_valid && next_valid && !take_next));
    end
  end

endmodule
