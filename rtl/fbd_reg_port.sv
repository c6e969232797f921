module fbd_reg_port #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        core_reset,
  output logic        core_port_reset,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        ctrl_valid,
  output logic        ctrl_enable,
  output logic        ctrl_transform,
  output logic [1:0]  ctrl_format,
  input  logic        core_busy,
  input  logic [3:0]  flag_set
);

  localparam logic [3:0] CTRL_DEFAULT = 4'b0011;

  logic core_reset_n;
  logic reg_reset_n;
  logic reg_port_reset;
  logic reg_reset;

  logic       request;
  logic       write;
  logic [3:0] address;
  logic [7:0] write_data;
  logic       access;
  logic [7:0] read_value;
  logic [7:0] read_register;

  logic [3:0] ctrl_register;
  logic [3:0] ctrl_synced;
  logic [3:0] ctrl_sample;
  logic [3:0] ctrl_applied;

  logic [3:0] flags;
  logic [3:0] flags_synced;
  logic       busy_synced;

  logic [3:0] clear_written;
  logic [3:0] clear_pending;
  logic [3:0] clear_mask;
  logic       clear_request;
  logic       clear_request_synced;
  logic       clear_ack;
  logic       clear_ack_synced;

  // reset synchronizers, one per domain
  // The port handshake flops take the reset a cycle ahead of the rest of their domain, so that
  // no transfer is accepted in a cycle where the logic behind the port is in reset.
  fbd_sync core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  fbd_sync reg_reset_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_reset_n)
  );

  assign core_port_reset = ~core_reset_n;
  assign reg_port_reset = ~reg_reset_n;

  always_ff @(posedge clk) begin
    core_reset <= core_port_reset;
  end

  always_ff @(posedge reg_clk) begin
    reg_reset <= reg_port_reset;
  end

  // request capture
  always_ff @(posedge reg_clk) begin
    request <= reg_req;
    write <= reg_write;
    address <= reg_addr;
    write_data <= reg_wdata[7:0];
  end

  assign access = request & ~reg_ack & ~reg_reset & ~reg_port_reset;

  always_comb begin
    case (address)
      4'd0:    read_value = {4'd0, ctrl_register};
      4'd1:    read_value = {flags_synced, 3'd0, busy_synced};
      4'd3:    read_value = 8'(LANES);
      default: read_value = 8'd0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset | reg_port_reset) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      read_register <= 8'd0;
      ctrl_register <= CTRL_DEFAULT;
    end else begin
      if (access & ~write) begin
        read_register <= read_value;
      end

      // abort in COMMAND is reserved in the base revision, so a write there changes nothing
      if (access & write & (address == 4'd0)) begin
        ctrl_register <= write_data[3:0];
      end
    end
  end

  assign reg_rdata = {24'd0, read_register};

  // flag clear request, held until the core acknowledges
  assign clear_written = (access & write & (address == 4'd1)) ? write_data[7:4] : 4'd0;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      clear_pending <= 4'd0;
      clear_mask <= 4'd0;
      clear_request <= 1'b0;
    end else if (~clear_request & ~clear_ack_synced & ((clear_pending | clear_written) != 4'd0)) begin
      clear_mask <= clear_pending | clear_written;
      clear_pending <= 4'd0;
      clear_request <= 1'b1;
    end else begin
      clear_pending <= clear_pending | clear_written;
      if (clear_ack_synced) begin
        clear_request <= 1'b0;
      end
    end
  end

  fbd_sync clear_ack_sync (
    .clk (reg_clk),
    .d   (clear_ack),
    .q   (clear_ack_synced)
  );

  fbd_sync #(.WIDTH(4)) flags_sync (
    .clk (reg_clk),
    .d   (flags),
    .q   (flags_synced)
  );

  fbd_sync busy_sync (
    .clk (reg_clk),
    .d   (core_busy),
    .q   (busy_synced)
  );

  // core side of the clear, the mask is steady while the request is high
  fbd_sync clear_request_sync (
    .clk (clk),
    .d   (clear_request),
    .q   (clear_request_synced)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      flags <= 4'd0;
      clear_ack <= clear_request_synced;
    end else begin
      clear_ack <= clear_request_synced;
      if (clear_request_synced & ~clear_ack) begin
        flags <= (flags & ~clear_mask) | flag_set;
      end else begin
        flags <= flags | flag_set;
      end
    end
  end

  // ctrl crossing, a value is applied after two equal samples
  fbd_sync #(.WIDTH(4)) ctrl_sync (
    .clk (clk),
    .d   (ctrl_register),
    .q   (ctrl_synced)
  );

  always_ff @(posedge clk) begin
    ctrl_sample <= ctrl_synced;
  end

  always_ff @(posedge clk) begin
    if (core_reset | core_port_reset) begin
      ctrl_applied <= CTRL_DEFAULT;
      ctrl_valid <= 1'b0;
    end else if (ctrl_synced == ctrl_sample) begin
      ctrl_applied <= ctrl_synced;
      ctrl_valid <= 1'b1;
    end
  end

  assign ctrl_enable = ctrl_applied[0];
  assign ctrl_transform = ctrl_applied[1];
  assign ctrl_format = ctrl_applied[3:2];

endmodule
