module fbd #(
  parameter int LANES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         burst_valid,
  output logic         burst_ready,
  input  logic [255:0] burst_data,
  input  logic         burst_last,

  output logic         pixel_valid,
  input  logic         pixel_ready,
  output logic [127:0] pixel_data,
  output logic         pixel_last,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic core_reset;
  logic core_port_reset;
  logic [4:0] oldest_row;

  // register domain clock
  logic register_clock;

  fbd_clock_mux register_clock_mux (
    .clk_functional (reg_clk),
    .clk_test       (clk),
    .select_test    (scan_mode),
    .clk_out        (register_clock)
  );

  // register port
  logic       ctrl_valid;
  logic       ctrl_enable;
  logic       ctrl_transform;
  logic [1:0] ctrl_format;
  logic       core_busy;
  logic [3:0] flag_set;

  fbd_reg_port #(
    .LANES (LANES)
  ) reg_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_reset     (core_reset),
    .core_port_reset (core_port_reset),
    .reg_clk        (register_clock),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .ctrl_valid     (ctrl_valid),
    .ctrl_enable    (ctrl_enable),
    .ctrl_transform (ctrl_transform),
    .ctrl_format    (ctrl_format),
    .core_busy      (core_busy),
    .flag_set       (flag_set)
  );

  // burst buffer
  logic [4:0]   lanes_active;
  logic         slot_release;
  logic         framing_flag;
  logic [255:0] buffer_read_data;
  logic         header_valid;
  logic         header_second;
  logic [4:0]   header_tile_beats;
  logic         header_beats_known;
  logic         header_transform;
  logic [1:0]   header_format;
  logic         header_release;
  logic         payload_valid;
  logic         payload_pop;

  fbd_burst_buffer #(
    .LANES (LANES)
  ) burst_buffer (
    .clk                (clk),
    .core_reset         (core_reset),
    .core_port_reset    (core_port_reset),
    .burst_valid        (burst_valid),
    .burst_ready        (burst_ready),
    .burst_data         (burst_data),
    .burst_last         (burst_last),
    .ctrl_valid         (ctrl_valid),
    .ctrl_enable        (ctrl_enable),
    .ctrl_transform     (ctrl_transform),
    .ctrl_format        (ctrl_format),
    .lanes_active       (lanes_active),
    .slot_release       (slot_release),
    .core_busy          (core_busy),
    .framing_flag       (framing_flag),
    .read_data          (buffer_read_data),
    .header_valid       (header_valid),
    .header_second      (header_second),
    .header_tile_beats  (header_tile_beats),
    .header_beats_known (header_beats_known),
    .header_transform   (header_transform),
    .header_format      (header_format),
    .header_release     (header_release),
    .payload_valid      (payload_valid),
    .payload_pop        (payload_pop)
  );

  // header parser
  logic            tile_open;
  logic            tile_transform;
  logic [1:0]      tile_format;
  logic            row_valid;
  logic            row_ready;
  logic [1:0]      row_slot;
  logic [2:0]      row_number;
  logic [3:0][3:0] row_planes;
  logic [3:0][6:0] row_need;
  logic [3:0]      row_fetch;
  logic [3:0][6:0] row_first_beat;
  logic [3:0][7:0] row_position;
  logic [3:0]      row_spans;
  logic [2:0]      header_flags;

  fbd_header_parser header_parser (
    .clk                (clk),
    .core_reset         (core_reset),
    .read_data          (buffer_read_data),
    .header_valid       (header_valid),
    .header_second      (header_second),
    .header_tile_beats  (header_tile_beats),
    .header_beats_known (header_beats_known),
    .header_transform   (header_transform),
    .header_format      (header_format),
    .header_release     (header_release),
    .slot_release       (slot_release),
    .tile_open          (tile_open),
    .tile_transform     (tile_transform),
    .tile_format        (tile_format),
    .row_valid          (row_valid),
    .row_ready          (row_ready),
    .row_slot           (row_slot),
    .row_number         (row_number),
    .row_planes         (row_planes),
    .row_need           (row_need),
    .row_fetch          (row_fetch),
    .row_first_beat     (row_first_beat),
    .row_position       (row_position),
    .row_spans          (row_spans),
    .header_flags       (header_flags)
  );

  assign flag_set = {framing_flag, header_flags};

  // segment aligner
  logic [1:0]       sub_valid;
  logic             sub_ready;
  logic [1:0][1:0]  sub_slot;
  logic [1:0][4:0]  sub_index;
  logic [1:0][3:0]  sub_planes;
  logic [1:0][79:0] sub_data;

  fbd_segment_aligner segment_aligner (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_slot       (row_slot),
    .row_number     (row_number),
    .row_planes     (row_planes),
    .row_need       (row_need),
    .row_fetch      (row_fetch),
    .row_first_beat (row_first_beat),
    .row_position   (row_position),
    .row_spans      (row_spans),
    .payload_valid  (payload_valid),
    .read_data      (buffer_read_data),
    .payload_pop    (payload_pop),
    .sub_valid      (sub_valid),
    .sub_ready      (sub_ready),
    .sub_slot       (sub_slot),
    .sub_index      (sub_index),
    .sub_planes     (sub_planes),
    .sub_data       (sub_data)
  );

  // lane dispatch
  logic [LANES-1:0]       lane_next_full;
  logic [LANES-1:0][3:0]  lane_planes_left;
  logic [LANES-1:0]       lane_plane_decoded;
  logic [LANES-1:0]       load_valid;
  logic [LANES-1:0][79:0] load_data;
  logic [LANES-1:0][3:0]  load_planes;
  logic [LANES-1:0][1:0]  load_slot;
  logic [LANES-1:0][4:0]  load_index;
  logic [3:0]             zero_valid;
  logic [3:0][1:0]        zero_slot;
  logic [3:0][2:0]        zero_row;
  logic [3:0]             zero_taken;

  fbd_lane_dispatch #(
    .LANES (LANES)
  ) lane_dispatch (
    .clk                (clk),
    .core_reset         (core_reset),
    .sub_valid          (sub_valid),
    .sub_ready          (sub_ready),
    .sub_slot           (sub_slot),
    .sub_index          (sub_index),
    .sub_planes         (sub_planes),
    .sub_data           (sub_data),
    .lane_next_full     (lane_next_full),
    .lane_planes_left   (lane_planes_left),
    .lane_plane_decoded (lane_plane_decoded),
    .load_valid         (load_valid),
    .load_data          (load_data),
    .load_planes        (load_planes),
    .load_slot          (load_slot),
    .load_index         (load_index),
    .zero_valid         (zero_valid),
    .zero_slot          (zero_slot),
    .zero_row           (zero_row),
    .zero_taken         (zero_taken),
    .lanes_active       (lanes_active)
  );

  // decode lanes
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][79:0] result_coefficients;
  logic [LANES-1:0][1:0]  result_slot;
  logic [LANES-1:0][4:0]  result_index;
  logic [LANES-1:0]       result_taken;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    fbd_decode_lane decode_lane (
      .clk                 (clk),
      .core_reset          (core_reset),
      .scan_en             (scan_en),
      .load_valid          (load_valid[lane]),
      .load_data           (load_data[lane]),
      .load_planes         (load_planes[lane]),
      .load_slot           (load_slot[lane]),
      .load_index          (load_index[lane]),
      .next_full           (lane_next_full[lane]),
      .planes_left         (lane_planes_left[lane]),
      .plane_decoded       (lane_plane_decoded[lane]),
      .result_valid        (result_valid[lane]),
      .result_coefficients (result_coefficients[lane]),
      .result_slot         (result_slot[lane]),
      .result_index        (result_index[lane]),
      .result_taken        (result_taken[lane])
    );
  end

  // lane-to-bank transpose
  logic [3:0]       bank_write_enable;
  logic [3:0][4:0]  bank_write_address;
  logic [3:0][79:0] bank_write_data;

  fbd_bank_write #(
    .LANES (LANES)
  ) bank_write (
    .clk                      (clk),
    .core_reset               (core_reset),
    .scan_en                  (scan_en),
    .oldest_row               (oldest_row),
    .lane_result_valid        (result_valid),
    .lane_result_coefficients (result_coefficients),
    .lane_result_slot         (result_slot),
    .lane_result_index        (result_index),
    .lane_result_taken        (result_taken),
    .zero_valid               (zero_valid),
    .zero_slot                (zero_slot),
    .zero_row                 (zero_row),
    .zero_taken               (zero_taken),
    .bank_write_enable        (bank_write_enable),
    .bank_write_address       (bank_write_address),
    .bank_write_data          (bank_write_data)
  );

  // partial plane buffers
  logic             bank_read_enable;
  logic [4:0]       bank_read_address;
  logic             bank_read_capture;
  logic [3:0][79:0] bank_read_data;

  fbd_plane_banks plane_banks (
    .clk           (clk),
    .core_reset    (core_reset),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_capture  (bank_read_capture),
    .read_data     (bank_read_data)
  );

  // pixel output
  // the output takes the early reset so that pixel_valid falls with burst_ready
  fbd_pixel_out pixel_out (
    .clk                (clk),
    .core_reset         (core_port_reset),
    .tile_open          (tile_open),
    .tile_transform     (tile_transform),
    .tile_format        (tile_format),
    .slot_release       (slot_release),
    .oldest_row         (oldest_row),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_read_capture  (bank_read_capture),
    .bank_read_data     (bank_read_data),
    .pixel_valid        (pixel_valid),
    .pixel_ready        (pixel_ready),
    .pixel_data         (pixel_data),
    .pixel_last         (pixel_last)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // admission control keeps the latency limit only at these lane counts
  if (LANES < 12 || LANES > 15) begin : lanes_range
    $error("LANES is %0d, outside 12 to 15", LANES);
  end

endmodule
