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
  input  logic [31:0] core_rdata,
  input  logic        core_reset_notice,
  output logic        notice_seen
);

  // An acknowledge can still cross after the core has reset, so the
  // transfer is watched for the core's reset notice for two cycles past the
  // close of its handshake, and then performed again.
  localparam logic [1:0] SETTLE_CYCLES = 2'd2;

  typedef enum logic [2:0] {
    BRIDGE_IDLE,
    BRIDGE_REQUEST,
    BRIDGE_CLOSE,
    BRIDGE_SETTLE,
    BRIDGE_RETRY
  } bridge_state_t;

  bridge_state_t state;
  logic          ack_seen;
  logic          reset_seen;
  logic          acknowledged;
  logic [1:0]    settle_count;
  logic          start;
  logic          ack_now;

  // Synchronize the core acknowledge and reset notice
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk     (reg_clk),
    .reset   (reg_rst),
    .async_in(core_ack),
    .sync_out(ack_seen)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_notice_sync (
    .clk     (reg_clk),
    .reset   (reg_rst),
    .async_in(core_reset_notice),
    .sync_out(notice_seen)
  );

  // Start a transfer only once the previous one has fully closed, so that
  // the address and data stay stable for as long as the core can see them.
  assign start = (state == BRIDGE_IDLE) && reg_req && !reg_ack && !ack_seen && !notice_seen;

  // Acknowledge only a transfer that no core reset has met so far
  assign ack_now = (state == BRIDGE_REQUEST) && ack_seen && !acknowledged && !reset_seen && !notice_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      state <= BRIDGE_IDLE;
      bridge_req <= 1'b0;
      reg_ack <= 1'b0;
      reset_seen <= 1'b0;
      acknowledged <= 1'b0;
      settle_count <= '0;
    end else begin
      if (ack_now) begin
        reg_ack <= 1'b1;
        acknowledged <= 1'b1;
      end else if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
      end

      case (state)
        BRIDGE_IDLE: begin
          if (start) begin
            bridge_req <= 1'b1;
            reset_seen <= 1'b0;
            acknowledged <= 1'b0;
            state <= BRIDGE_REQUEST;
          end
        end
        BRIDGE_REQUEST: begin
          if (notice_seen) begin
            reset_seen <= 1'b1;
          end
          if (ack_seen) begin
            bridge_req <= 1'b0;
            state <= BRIDGE_CLOSE;
          end
        end
        BRIDGE_CLOSE: begin
          if (notice_seen) begin
            reset_seen <= 1'b1;
          end
          if (!ack_seen) begin
            settle_count <= SETTLE_CYCLES;
            state <= BRIDGE_SETTLE;
          end
        end
        BRIDGE_SETTLE: begin
          if (notice_seen) begin
            reset_seen <= 1'b1;
          end
          settle_count <= settle_count - 2'd1;
          if (settle_count == 2'd1) begin
            state <= (reset_seen || notice_seen) ? BRIDGE_RETRY : BRIDGE_IDLE;
          end
        end
        BRIDGE_RETRY: begin
          // Perform the access again once the core is out of reset, with
          // the fields still held
          if (!notice_seen && !ack_seen) begin
            bridge_req <= 1'b1;
            reset_seen <= 1'b0;
            state <= BRIDGE_REQUEST;
          end
        end
        default: begin
          state <= BRIDGE_IDLE;
        end
      endcase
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
    end else if (ack_now) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
