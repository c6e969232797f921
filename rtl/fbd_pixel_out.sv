module fbd_pixel_out (
  input  logic             clk,
  input  logic             core_reset,

  input  logic             tile_open,
  input  logic             tile_transform,
  input  logic [1:0]       tile_format,
  output logic             slot_release,

  input  logic [3:0]       bank_write_enable,
  input  logic [3:0][4:0]  bank_write_address,
  output logic [4:0]       oldest_row,

  output logic             bank_read_enable,
  output logic [4:0]       bank_read_address,
  output logic             bank_read_capture,
  input  logic [3:0][79:0] bank_read_data,

  output logic             pixel_valid,
  input  logic             pixel_ready,
  output logic [127:0]     pixel_data,
  output logic             pixel_last
);

  // tile settings per slot
  logic [1:0]      open_slot;
  logic [3:0]      slot_transform;
  logic [3:0][1:0] slot_format;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      open_slot <= '0;
    end
    else if (tile_open) begin
      open_slot <= open_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_open && !core_reset) begin
      slot_transform[open_slot] <= tile_transform;
      slot_format[open_slot] <= tile_format;
    end
  end

  // completion scoreboard, one bit per channel write of every slot row
  logic [3:0]       written [32];
  logic [4:0]       read_pointer;
  logic [4:0]       read_pointer_next;
  logic [4:0]       awaited_row;
  logic [3:0]       writing_now;
  logic             row_complete;
  logic             issue;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      writing_now[c] = bank_write_enable[c] && bank_write_address[c] == read_pointer;
    end
  end

  assign row_complete = &(written[read_pointer] | writing_now);
  assign read_pointer_next = core_reset ? 5'd0 : read_pointer + 5'(issue);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int a = 0; a < 32; a++) begin
        written[a] <= '0;
      end
    end
    else begin
      for (int c = 0; c < 4; c++) begin
        if (bank_write_enable[c]) begin
          written[bank_write_address[c]][c] <= 1'b1;
        end
      end
      if (issue) begin
        written[read_pointer] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_pointer <= read_pointer_next;
  end

  // The awaited row for the bank write arbiters is a copy of the read pointer of its own, so the
  // scoreboard multiplexers stay off its net. It is marked to keep, because synthesis merges equal flops.
  (* keep *)
  always_ff @(posedge clk) begin
    awaited_row <= read_pointer_next;
  end

  assign oldest_row = awaited_row;

  // read pipeline: issue, macro read, read register holding one row for two beats
  logic       issued_valid;
  logic [4:0] issued_address;
  logic       macro_valid;
  logic [4:0] macro_address;
  logic       row_valid;
  logic [4:0] row_address;
  logic       row_half;
  logic       row_load;
  logic       row_drain;
  logic [1:0] rows_held;

  logic       beat_valid;
  logic       transform_valid;
  logic       color_valid;
  logic       skid_valid;
  logic       beat_can_load;
  logic       transform_can_load;
  logic       color_can_load;
  logic       color_send;
  logic       output_can_take;

  // a new read may start while at most one row is held past this edge
  assign rows_held = 2'(issued_valid) + 2'(macro_valid) + 2'(row_valid && !row_drain);
  assign issue = row_complete && rows_held <= 2'd1;
  assign bank_read_enable = issue;
  assign bank_read_address = read_pointer;

  assign row_load = macro_valid && (!row_valid || row_drain);
  assign row_drain = row_valid && row_half && beat_can_load;

  // stage handshake
  assign output_can_take = !pixel_valid || pixel_ready;
  assign color_send = color_valid && !skid_valid;
  assign color_can_load = !color_valid || !skid_valid;
  assign transform_can_load = !transform_valid || color_can_load;
  assign beat_can_load = !beat_valid || transform_can_load;

  // pipeline control, next state
  logic macro_valid_next;
  logic row_valid_next;
  logic row_half_next;
  logic beat_valid_next;
  logic transform_valid_next;
  logic color_valid_next;
  logic skid_valid_next;

  always_comb begin
    if (core_reset) begin
      macro_valid_next = 1'b0;
      row_valid_next = 1'b0;
      row_half_next = 1'b0;
      beat_valid_next = 1'b0;
      transform_valid_next = 1'b0;
      color_valid_next = 1'b0;
      skid_valid_next = 1'b0;
    end
    else begin
      macro_valid_next = issued_valid || (macro_valid && !row_load);
      row_valid_next = row_load || (row_valid && !row_drain);
      if (row_load) begin
        row_half_next = 1'b0;
      end
      else if (row_valid && beat_can_load) begin
        row_half_next = !row_half;
      end
      else begin
        row_half_next = row_half;
      end
      beat_valid_next = beat_can_load ? row_valid : beat_valid;
      transform_valid_next = transform_can_load ? beat_valid : transform_valid;
      color_valid_next = color_can_load ? transform_valid : color_valid;
      skid_valid_next = !output_can_take && (skid_valid || color_send);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issued_valid <= 1'b0;
    end
    else begin
      issued_valid <= issue;
    end
    macro_valid <= macro_valid_next;
    row_valid <= row_valid_next;
    row_half <= row_half_next;
    beat_valid <= beat_valid_next;
    transform_valid <= transform_valid_next;
    color_valid <= color_valid_next;
    skid_valid <= skid_valid_next;
  end

  // stage loads of the next cycle
  logic beat_can_load_next;
  logic transform_can_load_next;
  logic color_can_load_next;
  logic beat_load_next;
  logic transform_load_next;
  logic color_load_next;

  assign color_can_load_next = !color_valid_next || !skid_valid_next;
  assign transform_can_load_next = !transform_valid_next || color_can_load_next;
  assign beat_can_load_next = !beat_valid_next || transform_can_load_next;
  assign beat_load_next = row_valid_next && beat_can_load_next;
  assign transform_load_next = beat_valid_next && transform_can_load_next;
  assign color_load_next = transform_valid_next && color_can_load_next;

  // The read registers sit at the macros and take a registered copy of the capture decision,
  // so the decision is sent one cycle ahead as the value row_load takes after this edge.
  assign bank_read_capture = macro_valid_next && (!row_valid_next || (row_half_next && beat_can_load_next));

  // The wide stage registers load on copies of their enables and of row_half, one per pixel or
  // channel, registered from the next state to keep each net under 50 loads. The copies are
  // marked to keep, because synthesis merges equal flops.
  logic [3:0] beat_load;
  logic [3:0] transform_load;
  logic [3:0] color_load;
  logic [3:0] half_select;

  for (genvar k = 0; k < 4; k++) begin : load_copy
    (* keep *)
    always_ff @(posedge clk) begin
      beat_load[k] <= beat_load_next;
      transform_load[k] <= transform_load_next;
      color_load[k] <= color_load_next;
      half_select[k] <= row_half_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_address <= read_pointer;
    end
    if (issued_valid) begin
      macro_address <= issued_address;
    end
    if (row_load) begin
      row_address <= macro_address;
    end
  end

  // coefficient 0 added back, four pixels of the selected half
  // with TRANSFORM = 0 the luma, orange and green fields carry R, G and B
  logic [7:0]      beat_luma [4];
  logic [8:0]      beat_orange [4];
  logic [8:0]      beat_green [4];
  logic [7:0]      beat_alpha [4];
  logic            beat_transform;
  logic [1:0]      beat_format;
  logic            beat_last;

  function automatic logic [8:0] signed_value(input logic [9:0] coefficient);
    return coefficient[9] ? 9'(-coefficient[8:0]) : coefficient[8:0];
  endfunction

  logic [79:0] row_data [4];
  logic [8:0]  pixel_value [4][4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      row_data[c] = bank_read_data[c];
    end
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        if (!half_select[c] && k == 0) begin
          pixel_value[k][c] = signed_value(row_data[c][9:0]);
        end
        else begin
          pixel_value[k][c] = signed_value(row_data[c][9:0]) + signed_value(row_data[c][10*(4*half_select[c]+k) +: 10]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (beat_load[k]) begin
        beat_luma[k] <= pixel_value[k][0][7:0];
        beat_orange[k] <= pixel_value[k][1];
        beat_green[k] <= pixel_value[k][2];
        beat_alpha[k] <= pixel_value[k][3][7:0];
      end
    end
    if (beat_load[0]) begin
      beat_transform <= slot_transform[row_address[4:3]];
      beat_format <= slot_format[row_address[4:3]];
      beat_last <= row_address[2:0] == 3'd7 && row_half;
    end
  end

  // inverse YCoCg-R, first stage: t = Y - (Cg >>> 1)
  logic [7:0]      transform_first [4];
  logic [7:0]      transform_second [4];
  logic [7:0]      transform_third [4];
  logic [7:0]      transform_fourth [4];
  logic [7:0]      transform_alpha [4];
  logic            transform_enabled;
  logic [1:0]      transform_format;
  logic            transform_last;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (transform_load[k]) begin
        if (beat_transform) begin
          transform_first[k] <= beat_luma[k] - beat_green[k][8:1];
          transform_second[k] <= beat_green[k][7:0];
          transform_third[k] <= beat_orange[k][8:1];
          transform_fourth[k] <= beat_orange[k][7:0] - beat_orange[k][8:1];
        end
        else begin
          transform_first[k] <= beat_luma[k];
          transform_second[k] <= beat_orange[k][7:0];
          transform_third[k] <= beat_green[k][7:0];
          transform_fourth[k] <= '0;
        end
        transform_alpha[k] <= beat_alpha[k];
      end
    end
    if (transform_load[0]) begin
      transform_enabled <= beat_transform;
      transform_format <= beat_format;
      transform_last <= beat_last;
    end
  end

  // second stage: G = Cg + t, B = t - (Co >>> 1), R = B + Co
  logic [7:0]      color_red [4];
  logic [7:0]      color_green [4];
  logic [7:0]      color_blue [4];
  logic [7:0]      color_alpha [4];
  logic [1:0]      color_format;
  logic            color_last;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (color_load[k]) begin
        if (transform_enabled) begin
          color_red[k] <= transform_first[k] + transform_fourth[k];
          color_green[k] <= transform_first[k] + transform_second[k];
          color_blue[k] <= transform_first[k] - transform_third[k];
        end
        else begin
          color_red[k] <= transform_first[k];
          color_green[k] <= transform_second[k];
          color_blue[k] <= transform_third[k];
        end
        color_alpha[k] <= transform_alpha[k];
      end
    end
    if (color_load[0]) begin
      color_format <= transform_format;
      color_last <= transform_last;
    end
  end

  // channel order
  logic [127:0] packed_beat;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      case (color_format)
        2'd0: packed_beat[32*k +: 32] = {color_alpha[k], color_blue[k], color_green[k], color_red[k]};
        2'd1: packed_beat[32*k +: 32] = {color_alpha[k], color_red[k], color_green[k], color_blue[k]};
        2'd2: packed_beat[32*k +: 32] = {color_blue[k], color_green[k], color_red[k], color_alpha[k]};
        default: packed_beat[32*k +: 32] = {color_red[k], color_green[k], color_blue[k], color_alpha[k]};
      endcase
    end
  end

  // output register with one skid entry, so pixel_ready only reaches flop enables
  logic [127:0] skid_data;
  logic         skid_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pixel_valid <= 1'b0;
      pixel_last <= 1'b0;
      slot_release <= 1'b0;
    end
    else begin
      if (output_can_take) begin
        pixel_valid <= skid_valid || color_send;
      end
      if (output_can_take && (skid_valid || color_send)) begin
        pixel_last <= skid_valid ? skid_last : color_last;
      end
      slot_release <= pixel_valid && pixel_ready && pixel_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_can_take && (skid_valid || color_send)) begin
      pixel_data <= skid_valid ? skid_data : packed_beat;
    end
    // the skid entry is read only after a stalled send, so it loads on every send and
    // pixel_ready reaches the enables of the output register alone
    if (color_send) begin
      skid_data <= packed_beat;
      skid_last <= color_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(issued_valid && macro_valid && !row_load));
    end
  end

endmodule
