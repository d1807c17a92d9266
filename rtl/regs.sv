// Core register file

module regs
  import parakeet_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // crossing from the register bridge
  input  logic                   bridge_running,
  input  logic                   bridge_req,
  input  logic                   bridge_write,
  input  logic [5:0]             bridge_addr,
  input  logic [31:0]            bridge_wdata,
  output logic                   core_ack,
  output logic [31:0]            core_rdata,

  // configuration to the check engine
  output logic                   cfg_enable,
  output logic                   cfg_enable_lookup,
  output logic                   cfg_enable_queue,
  output logic                   cfg_irq_enable,
  output logic [ADDR_BITS-1:5]   cfg_table_base,
  output logic                   cfg_flush,
  output logic                   cfg_inval,
  output logic [GROUP_BITS-1:0]  cfg_inval_group,

  // write drain at the intake
  output logic                   drain_request,
  input  logic                   intake_drained,

  // fault queue
  input  logic [4:0]             fault_count,
  input  logic                   fault_overflow,
  input  logic [SECTOR_BITS-1:0] fault_head_sector,
  input  logic                   fault_head_write,
  input  logic [OWNER_BITS-1:0]  fault_head_owner,
  input  logic [ENTRY_BITS-1:0]  fault_head_entry,
  output logic                   fault_pop,
  output logic                   fault_clear_overflow
);

  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_TABLE_BASE_LO = 6'h01;
  localparam logic [5:0] ADDR_TABLE_BASE_HI = 6'h02;
  localparam logic [5:0] ADDR_INVALIDATE = 6'h03;
  localparam logic [5:0] ADDR_FAULT_STATUS = 6'h04;
  localparam logic [5:0] ADDR_FAULT_ADDR_LO = 6'h05;
  localparam logic [5:0] ADDR_FAULT_ADDR_HI = 6'h06;
  localparam logic [5:0] ADDR_FAULT_INFO = 6'h07;
  localparam logic [5:0] ADDR_FAULT_POP = 6'h08;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    DRAIN,
    FINISH,
    ACK,
    RESUME
  } access_state_t;

  access_state_t state;
  logic          handshake_reset;
  logic          request_synced;
  logic          request_seen;
  logic          abandoned;
  logic          replay;
  logic          access_write;
  logic [5:0]    access_addr;
  logic [31:0]   access_wdata;
  logic          config_write;
  logic [31:0]   read_value;

  // The handshake with the bridge is reset with the bridge, not with the
  // core, so that an access met by a core reset is performed again after it.
  // The core ignores the request while the bridge is in reset, because the
  // bridge's flops are unknown until its own reset reaches them.
  assign handshake_reset = !bridge_running;

  // Synchronize the bridge request
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk     (clk),
    .reset   (handshake_reset),
    .async_in(bridge_req),
    .sync_out(request_synced)
  );

  assign request_seen = request_synced && bridge_running;

  // Classify the access
  assign config_write = access_write && (access_addr <= ADDR_INVALIDATE);

  // Select the read value
  always_comb begin
    read_value = '0;
    case (access_addr)
      ADDR_CTRL: begin
        read_value[0] = cfg_enable;
        read_value[1] = cfg_irq_enable;
      end
      ADDR_TABLE_BASE_LO: begin
        read_value[31:5] = cfg_table_base[31:5];
      end
      ADDR_TABLE_BASE_HI: begin
        read_value[15:0] = cfg_table_base[47:32];
      end
      ADDR_FAULT_STATUS: begin
        read_value[4:0] = fault_count;
        read_value[8] = fault_overflow;
      end
      ADDR_FAULT_ADDR_LO: begin
        read_value[31:5] = fault_head_sector[26:0];
        read_value[0] = fault_head_write;
      end
      ADDR_FAULT_ADDR_HI: begin
        read_value[15:0] = fault_head_sector[42:27];
      end
      ADDR_FAULT_INFO: begin
        read_value[11:0] = fault_head_owner;
        read_value[31:16] = fault_head_entry;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // Run one access from request to acknowledge. A request that drops
  // before its acknowledge is finished without one, so that a new request
  // never receives the old one's acknowledge.
  //
  // A core reset withdraws the acknowledge and sends an access that the core
  // has started back to RESUME, and the access is performed again once the
  // core leaves reset. The bridge may already have taken the withdrawn
  // acknowledge, so a configuration write keeps the intake closed from the
  // reset until it has been applied again.
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      state <= IDLE;
      abandoned <= 1'b0;
      replay <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      core_ack <= 1'b0;
      drain_request <= 1'b0;
    end else if (rst) begin
      core_ack <= 1'b0;
      if (state != IDLE) begin
        if (!request_seen) begin
          abandoned <= 1'b1;
        end
        replay <= 1'b1;
        drain_request <= config_write;
        state <= RESUME;
      end
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            access_write <= bridge_write;
            access_addr <= bridge_addr;
            access_wdata <= bridge_wdata;
            abandoned <= 1'b0;
            replay <= 1'b0;
            state <= DECODE;
          end
        end
        RESUME: begin
          if (!request_seen) begin
            abandoned <= 1'b1;
          end
          state <= DECODE;
        end
        DECODE: begin
          if (!request_seen) begin
            abandoned <= 1'b1;
          end
          if (config_write) begin
            drain_request <= 1'b1;
            state <= DRAIN;
          end else begin
            state <= FINISH;
          end
        end
        DRAIN: begin
          if (!request_seen) begin
            abandoned <= 1'b1;
          end
          if (intake_drained) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          drain_request <= 1'b0;
          if (abandoned || !request_seen) begin
            state <= IDLE;
          end else begin
            core_ack <= 1'b1;
            state <= ACK;
          end
        end
        ACK: begin
          if (!request_seen) begin
            core_ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the read value once per access. A repeated access keeps the
  // first value, because the bridge may capture it on the withdrawn
  // acknowledge.
  always_ff @(posedge clk) begin
    if (state == DECODE && !replay) begin
      core_rdata <= access_write ? '0 : read_value;
    end
  end

  // Apply configuration writes once the intake has drained
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_irq_enable <= 1'b0;
      cfg_table_base <= '0;
      cfg_flush <= 1'b0;
      cfg_inval <= 1'b0;
      cfg_inval_group <= '0;
    end else begin
      cfg_flush <= 1'b0;
      cfg_inval <= 1'b0;
      if (state == DRAIN && intake_drained) begin
        case (access_addr)
          ADDR_CTRL: begin
            cfg_enable <= access_wdata[0];
            cfg_irq_enable <= access_wdata[1];
            cfg_flush <= 1'b1;
          end
          ADDR_TABLE_BASE_LO: begin
            cfg_table_base[31:5] <= access_wdata[31:5];
            cfg_flush <= 1'b1;
          end
          ADDR_TABLE_BASE_HI: begin
            cfg_table_base[47:32] <= access_wdata[15:0];
            cfg_flush <= 1'b1;
          end
          default: begin
            cfg_inval <= 1'b1;
            cfg_inval_group <= access_wdata[GROUP_BITS-1:0];
          end
        endcase
      end
    end
  end

  // Copy ENABLE for the lookup and for the walker's queue. The copies carry
  // keep so that synthesis does not merge them with cfg_enable.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable_lookup <= 1'b0;
    end else if (state == DRAIN && intake_drained && access_addr == ADDR_CTRL) begin
      cfg_enable_lookup <= access_wdata[0];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable_queue <= 1'b0;
    end else if (state == DRAIN && intake_drained && access_addr == ADDR_CTRL) begin
      cfg_enable_queue <= access_wdata[0];
    end
  end

  // Pop and clear the fault queue
  always_ff @(posedge clk) begin
    if (rst) begin
      fault_pop <= 1'b0;
      fault_clear_overflow <= 1'b0;
    end else begin
      fault_pop <= state == DECODE && access_write && access_addr == ADDR_FAULT_POP;
      fault_clear_overflow <= state == DECODE && access_write && access_addr == ADDR_FAULT_STATUS && access_wdata[8];
    end
  end

endmodule
