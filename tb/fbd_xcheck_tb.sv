`timescale 1ns/1ps

module fbd_xcheck_tb;

  reg clk;
  reg reg_clk;
  reg rst_n;
  reg reg_rst_n;
  reg burst_valid;
  reg [255:0] burst_data;
  reg burst_last;
  reg pixel_ready;
  reg reg_req;
  reg reg_write;
  reg [3:0] reg_addr;
  reg [31:0] reg_wdata;
  wire burst_ready;
  wire pixel_valid;
  wire [127:0] pixel_data;
  wire pixel_last;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [8:0] scan_out;

  fbd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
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

  string dump_file;
  integer failures;
  integer core_edges;
  integer reg_edges;
  integer pixel_beats;
  integer sent;
  reg core_judged;
  reg reg_judged;

  // three tiles: header only, one 1-plane subblock, and the same again
  reg [255:0] beats [0:7];
  reg lasts [0:7];

  initial begin
    beats[0] = 256'd0;
    beats[1] = 256'd0;
    lasts[0] = 0;
    lasts[1] = 1;
    beats[2] = {240'd0, 16'h0091};
    beats[3] = 256'd0;
    beats[4] = 256'd1;
    lasts[2] = 0;
    lasts[3] = 0;
    lasts[4] = 1;
    beats[5] = {240'd0, 16'h0091};
    beats[6] = 256'd0;
    beats[7] = 256'd1;
    lasts[5] = 0;
    lasts[6] = 0;
    lasts[7] = 1;
  end

  // control outputs must be known once each reset has acted
  always @(posedge clk) begin
    if (core_judged && (^{burst_ready, pixel_valid, pixel_last} === 1'bx)) begin
      $display("XCHECK FAIL: burst_ready %b pixel_valid %b pixel_last %b at %0t", burst_ready, pixel_valid, pixel_last,
               $realtime);
      failures = failures + 1;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_judged && (^reg_ack === 1'bx)) begin
      $display("XCHECK FAIL: reg_ack %b at %0t", reg_ack, $realtime);
      failures = failures + 1;
    end
  end

  always @(posedge clk) begin
    if (failures >= 10) begin
      $display("XCHECK FAIL: stopped after %0d failures", failures);
      $finish;
    end
    core_edges = core_edges + 1;
    if (!rst_n && core_edges >= 4) begin
      core_judged = 1;
    end
    if (core_judged && pixel_valid === 1'b1 && pixel_ready) begin
      pixel_beats = pixel_beats + 1;
    end
  end

  always @(posedge reg_clk) begin
    reg_edges = reg_edges + 1;
    if (!reg_rst_n && reg_edges >= 4) begin
      reg_judged = 1;
    end
  end

  // burst source
  always @(posedge clk) begin
    if (burst_valid === 1'b1 && burst_ready === 1'b1) begin
      sent = sent + 1;
    end
    if (!rst_n || sent >= 8) begin
      burst_valid <= 0;
    end else begin
      burst_valid <= 1;
      burst_data <= beats[sent];
      burst_last <= lasts[sent];
    end
  end

  task register_access(input write, input [3:0] address, input [31:0] data);
    integer waited;
    begin
      @(posedge reg_clk);
      reg_req <= 1;
      reg_write <= write;
      reg_addr <= address;
      reg_wdata <= data;
      waited = 0;
      @(posedge reg_clk);
      while (reg_ack !== 1'b1 && waited < 40) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
      reg_req <= 0;
      while (reg_ack !== 1'b0 && waited < 40) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
      if (waited >= 40) begin
        $display("XCHECK FAIL: register access to %0d not acknowledged", address);
        failures = failures + 1;
      end
    end
  endtask

  initial begin
    failures = 0;
    core_edges = 0;
    reg_edges = 0;
    pixel_beats = 0;
    sent = 0;
    core_judged = 0;
    reg_judged = 0;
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

    // nets of the top level for a trace of the unknowns
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(1, dut);
    end

    // an output forced to X shows that the check can fail
    if ($test$plusargs("inject")) begin
      #200;
      force pixel_last = 1'bx;
    end
  end

  initial begin
    repeat (8) @(posedge reg_clk);
    @(posedge clk);
    rst_n <= 1;
    @(posedge reg_clk);
    reg_rst_n <= 1;
    register_access(0, 4'd3, 0);
    register_access(1, 4'd0, 32'h3);
    register_access(0, 4'd1, 0);
    repeat (200) @(posedge clk);
    pixel_ready <= 0;
    register_access(0, 4'd1, 0);
    pixel_ready <= 1;
    repeat (100) @(posedge clk);
    if (pixel_beats != 48) begin
      $display("XCHECK FAIL: %0d pixel beats for three tiles", pixel_beats);
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
