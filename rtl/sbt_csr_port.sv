// Register port on clk_csr, passing one operation at a time to the core domain.
module sbt_csr_port (
  input  logic        clk_csr,
  input  logic        reset_sync_n,
  input  logic        rst,
  // pins
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [63:0] csr_wdata,
  output logic        csr_ack,
  output logic [63:0] csr_rdata,
  // to the core domain
  output logic        req_level,
  output logic        req_pin_level,
  output logic        op_write,
  output logic [15:0] op_addr,
  output logic [63:0] op_wdata,
  // from the core domain
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [63:0] core_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE = 2'd0,
    PORT_REQ  = 2'd1,
    PORT_WAIT = 2'd2
  } port_state_t;

  // PIN REGISTERS
  logic        req_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [63:0] wdata_q;

  always_ff @(posedge clk_csr) begin
    if (rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= csr_req;
    end
  end

  always_ff @(posedge clk_csr) begin
    write_q <= csr_write;
    addr_q  <= csr_addr;
    wdata_q <= csr_wdata;
  end

  // CORE LEVELS
  // Both synchronizers come out of reset at 1, so after a reset of this
  // domain nothing is issued until the core's real levels have arrived.
  logic ack_sync;
  logic busy_sync;
  logic core_idle_seen;

  sbt_sync_bit #(
    .HAS_RESET   (1'b1),
    .RESET_VALUE (1'b1)
  ) u_sync_ack (
    .clk       (clk_csr),
    .rst       (rst),
    .level_in  (core_ack),
    .level_out (ack_sync)
  );

  sbt_sync_bit #(
    .HAS_RESET   (1'b1),
    .RESET_VALUE (1'b1)
  ) u_sync_busy (
    .clk       (clk_csr),
    .rst       (rst),
    .level_in  (core_busy),
    .level_out (busy_sync)
  );

  assign core_idle_seen = !ack_sync && !busy_sync;

  // HANDSHAKE
  // The acknowledge follows the csr_req pin rather than its register, so it
  // falls at the first edge that sees the request low and never rises after
  // the host has dropped an access.
  port_state_t state_q;
  logic        ack_q;
  logic        issue;
  logic        answer;

  assign issue  = (state_q == PORT_IDLE) && req_q && !ack_q && core_idle_seen;
  assign answer = (state_q == PORT_REQ) && ack_sync;

  always_ff @(posedge clk_csr) begin
    if (rst) begin
      state_q <= PORT_IDLE;
      ack_q   <= 1'b0;
    end else begin
      ack_q <= csr_req && (ack_q || answer);
      case (state_q)
        PORT_IDLE: begin
          if (issue) begin
            state_q <= PORT_REQ;
          end
        end
        PORT_REQ: begin
          if (ack_sync) begin
            state_q <= PORT_WAIT;
          end
        end
        default: begin
          if (core_idle_seen) begin
            state_q <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST LEVEL
  // Cleared by the synchronizer output as soon as rst_csr_n falls, rather
  // than by the clocked reset two edges later, so that no operation left over
  // from before the reset reaches the core. This is the domain's only flop
  // with an asynchronous clear besides the synchronizer.
  always_ff @(posedge clk_csr or negedge reset_sync_n) begin
    if (!reset_sync_n) begin
      req_level <= 1'b0;
    end else if (rst) begin
      req_level <= 1'b0;
    end else if (issue) begin
      req_level <= 1'b1;
    end else if (answer) begin
      req_level <= 1'b0;
    end
  end

  // REQUEST PIN LEVEL
  // csr_req registered by a flop without reset, so that the core domain
  // sees the host's request while this domain is in reset too. The core's
  // agent reads it only to keep its core reset flag (see sbt_csr_agent).
  always_ff @(posedge clk_csr) begin
    req_pin_level <= csr_req;
  end

  // HELD OPERATION
  // Held from the request until the next one, so the core can sample it
  // at any time while req_level is high.
  always_ff @(posedge clk_csr) begin
    if (issue) begin
      op_write <= write_q;
      op_addr  <= addr_q;
      op_wdata <= wdata_q;
    end
  end

  // READ DATA
  always_ff @(posedge clk_csr) begin
    if (answer) begin
      csr_rdata <= core_rdata;
    end
  end

  assign csr_ack = ack_q;

endmodule
