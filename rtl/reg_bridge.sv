// Register port bridge

module reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // crossing to the core domain
  output logic        bridge_req,
  output logic        bridge_write,
  output logic [5:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic ack_seen;
  logic start;
  logic done;

  // Synchronize the core acknowledge
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk     (reg_clk),
    .reset   (reg_rst),
    .async_in(core_ack),
    .sync_out(ack_seen)
  );

  // Start a transfer only once the previous one has fully closed, so that
  // the address and data stay stable for as long as the core can see them.
  assign start = !bridge_req && !reg_ack && reg_req && !ack_seen;
  assign done = bridge_req && ack_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      bridge_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        bridge_req <= 1'b1;
      end else if (done) begin
        bridge_req <= 1'b0;
      end

      if (done) begin
        reg_ack <= 1'b1;
      end else if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Hold the request fields for the core
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      bridge_write <= 1'b0;
      bridge_addr <= '0;
      bridge_wdata <= '0;
    end else if (start) begin
      bridge_write <= reg_write;
      bridge_addr <= reg_addr;
      bridge_wdata <= reg_wdata;
    end
  end

  // Capture the read data with the acknowledge
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_rdata <= '0;
    end else if (done) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
