`timescale 1ns/1ps

module fbd_lane_pair_tb #(
  parameter int LANES = 12,
  parameter int BEAT_LIMIT = 256,
  parameter int TILE_LIMIT = 16
);

  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic         burst_valid;
  logic         burst_ready;
  logic [255:0] burst_data;
  logic         burst_last;
  logic         pixel_valid;
  logic [127:0] pixel_data;
  logic         pixel_last;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [8:0]   scan_out;

  fbd #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .burst_valid (burst_valid),
    .burst_ready (burst_ready),
    .burst_data  (burst_data),
    .burst_last  (burst_last),
    .pixel_valid (pixel_valid),
    .pixel_ready (1'b1),
    .pixel_data  (pixel_data),
    .pixel_last  (pixel_last),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (4'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 0;
    forever #0.4444 clk = !clk;
  end

  initial begin
    reg_clk = 0;
    #1.37;
    forever #2.5 reg_clk = !reg_clk;
  end

  // stimulus: bits 267:260 the source's pause before the beat, bit 256 burst_last, bits 255:0
  // burst_data; expected pixel beats with pixel_last in bit 128
  logic [267:0] burst [BEAT_LIMIT];
  logic [128:0] pixel [16 * TILE_LIMIT];
  int beat_count;
  int tile_count;
  string burst_file;
  string pixel_file;

  longint cycle;
  int sent;
  int received;
  int tile_sent;
  int tile_received;
  int failures;
  bit log_accepts;
  longint cycle_limit;
  longint offer_cycle;
  longint last_accept [TILE_LIMIT];
  longint first_valid [TILE_LIMIT];

  initial begin
    if (!$value$plusargs("burst=%s", burst_file) || !$value$plusargs("pixel=%s", pixel_file)
        || !$value$plusargs("beats=%d", beat_count) || !$value$plusargs("tiles=%d", tile_count)) begin
      $display("PAIR FAIL: +burst, +pixel, +beats and +tiles are required");
      $finish;
    end
    if (beat_count > BEAT_LIMIT || tile_count > TILE_LIMIT) begin
      $display("PAIR FAIL: %0d beats and %0d tiles exceed the bench's arrays", beat_count, tile_count);
      $finish;
    end
    log_accepts = $test$plusargs("accepts");
    if (!$value$plusargs("cycles=%d", cycle_limit)) begin
      cycle_limit = 2000;
    end
    $readmemh(burst_file, burst, 0, beat_count - 1);
    $readmemh(pixel_file, pixel, 0, 16 * tile_count - 1);
    $display("lanes %0d, %0d tiles, %0d beats", LANES, tile_count, beat_count);
  end

  // both resets released together, CTRL left at its reset value
  initial begin
    rst_n = 0;
    reg_rst_n = 0;
    repeat (10) @(posedge clk);
    rst_n <= 1;
    reg_rst_n <= 1;
  end

  // a beat is offered in the cycle after the one before it is taken, later by its pause (the
  // first beat in cycle 21)
  always_ff @(posedge clk) begin
    cycle <= rst_n ? cycle + 1 : 0;
  end

  assign burst_valid = rst_n && sent < beat_count && cycle >= offer_cycle;
  assign burst_data = burst[sent][255:0];
  assign burst_last = burst[sent][256];

  always @(posedge clk) begin
    if (!rst_n) begin
      sent = 0;
      received = 0;
      tile_sent = 0;
      tile_received = 0;
      failures = 0;
      offer_cycle = 21 + burst[0][267:260];
    end else begin
      if (burst_valid && burst_ready) begin
        if (log_accepts) begin
          $display("beat %0d accepted in cycle %0d", sent, cycle);
        end
        if (burst_last) begin
          last_accept[tile_sent] = cycle;
          tile_sent++;
        end
        sent++;
        if (sent < beat_count) begin
          offer_cycle = cycle + 1 + burst[sent][267:260];
        end
      end
      if (pixel_valid) begin
        if (received % 16 == 0) begin
          first_valid[tile_received] = cycle;
        end
        if ({pixel_last, pixel_data} !== pixel[received]) begin
          $display("PAIR FAIL: pixel beat %0d is %h, expected %h", received, {pixel_last, pixel_data},
                   pixel[received]);
          failures++;
        end
        received++;
        if (received % 16 == 0) begin
          $display("tile %0d: last beat accepted in cycle %0d, first pixel beat in cycle %0d, latency %0d",
                   tile_received, last_accept[tile_received], first_valid[tile_received],
                   first_valid[tile_received] - last_accept[tile_received]);
          $display("tile %0d: 16th pixel beat in cycle %0d", tile_received, cycle);
          tile_received++;
        end
      end
    end
  end

  initial begin
    wait (rst_n);
    while (received < 16 * tile_count && cycle < cycle_limit) begin
      @(posedge clk);
    end
    if (received < 16 * tile_count) begin
      $display("PAIR FAIL: %0d of %0d pixel beats in %0d cycles", received, 16 * tile_count, cycle);
    end else if (failures != 0) begin
      $display("PAIR FAIL: %0d pixel beats differ", failures);
    end else begin
      $display("PAIR DONE");
    end
    $finish;
  end

endmodule
