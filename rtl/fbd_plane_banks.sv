module fbd_plane_banks (
  input  logic             clk,
  input  logic             core_reset,

  input  logic [3:0]       write_enable,
  input  logic [3:0][4:0]  write_address,
  input  logic [3:0][79:0] write_data,

  input  logic             read_enable,
  input  logic [4:0]       read_address,
  input  logic             read_capture,
  output logic [3:0][79:0] read_data
);

  logic       read_enable_register;
  logic [4:0] read_address_register;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_enable_register <= 1'b0;
    end
    else begin
      read_enable_register <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_address_register <= read_address;
    end
  end

  // macro 2c holds coefficients 0 to 3 of channel c, macro 2c+1 coefficients 4 to 7
  for (genvar m = 0; m < 8; m++) begin : macro
    logic [45:0] macro_read_data;
    logic [5:0]  unused_read_bits;
    logic        capture;
    logic [39:0] read_register;

    fbd_sram_32x46 memory (
      .clk           (clk),
      .write_enable  (write_enable[m/2]),
      .write_address (write_address[m/2]),
      .write_data    ({6'b0, write_data[m/2][40*(m%2) +: 40]}),
      .read_enable   (read_enable_register),
      .read_address  (read_address_register),
      .read_data     (macro_read_data)
    );

    // read_capture comes a cycle early and is registered here once per macro, so the enable of
    // every read register starts at a flop beside it. The copies are marked to keep, because
    // synthesis merges equal flops.
    (* keep *)
    always_ff @(posedge clk) begin
      capture <= read_capture;
    end

    always_ff @(posedge clk) begin
      if (capture) begin
        read_register <= macro_read_data[39:0];
      end
    end

    assign read_data[m/2][40*(m%2) +: 40] = read_register;
    assign unused_read_bits = macro_read_data[45:40];
  end

endmodule
