`timescale 1ns/1ps

module fbd_scan_tb;

  localparam int CHAINS = 9;
  localparam int COMPARED = 128;
  localparam int MAX_CYCLES = 8192;

  reg clk;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire burst_ready;
  wire pixel_valid;
  wire [127:0] pixel_data;
  wire pixel_last;
  wire reg_ack;
  wire [31:0] reg_rdata;

  fbd dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .reg_clk     (1'b0),
    .reg_rst_n   (1'b0),
    .burst_valid (1'b0),
    .burst_ready (burst_ready),
    .burst_data  (256'd0),
    .burst_last  (1'b0),
    .pixel_valid (pixel_valid),
    .pixel_ready (1'b0),
    .pixel_data  (pixel_data),
    .pixel_last  (pixel_last),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (4'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  integer length [CHAINS];
  integer inversions [CHAINS];
  integer compared [CHAINS];
  integer errors [CHAINS];
  integer unknown [CHAINS];
  integer first_error [CHAINS];
  reg [31:0] state [CHAINS];
  reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
  integer value;
  integer cycles;
  integer position;
  integer failed;
  reg expected;

  initial begin
    failed = 0;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FLUSH FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inversions%0d=%%d", chain), value)) begin
        $display("SCAN FLUSH FAIL: no inversion count for chain %0d", chain);
        $finish;
      end
      inversions[chain] = value;
      if (length[chain] < 1 || length[chain] + COMPARED > MAX_CYCLES) begin
        $display("SCAN FLUSH FAIL: chain %0d length %0d is out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] + COMPARED > cycles) begin
        cycles = length[chain] + COMPARED;
      end
      compared[chain] = 0;
      errors[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
      // each chain has its own seed, so a swapped or crossed chain cannot match
      state[chain] = 32'h9e3779b9 * (chain + 1) ^ 32'h5a5a1234;
    end

    clk = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // xorshift32 for each chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
      end
      sent[cycle] = scan_in;

      #5 clk = 1;
      #5 clk = 0;

      // after cycle + 1 rising edges, scan_out carries the bit sent length edges earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle + 1 - length[chain];
        if (position >= 0) begin
          expected = sent[position][chain] ^ inversions[chain][0];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
            unknown[chain] = unknown[chain] + 1;
          end
          if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle + 1;
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] >= COMPARED) begin
        $display("chain %0d: length %0d, inversions %0d, %0d bits compared, pass",
                 chain, length[chain], inversions[chain], compared[chain]);
      end else begin
        failed = failed + 1;
        $display("chain %0d: length %0d, inversions %0d, %0d bits compared, %0d wrong (%0d unknown) from edge %0d, fail",
                 chain, length[chain], inversions[chain], compared[chain], errors[chain], unknown[chain],
                 first_error[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
