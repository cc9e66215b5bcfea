// Core-domain register agent: control, status, counters and table operation hand-off.
module sbt_csr_agent #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  // from the register port
  input  logic                   req_level,
  input  logic                   req_pin_level,
  input  logic                   op_write,
  input  logic [15:0]            op_addr,
  input  logic [63:0]            op_wdata,
  output logic                   ack_level,
  output logic                   busy_level,
  output logic [63:0]            read_data,
  // control
  output logic                   enable,
  // events
  input  logic                   update_accepted,
  input  logic                   update_clamped,
  input  logic                   input_stalled,
  input  logic [2:0]             terms_issued,
  input  logic [LANES-1:0]       records_written,
  // table operation
  output logic                   tbl_req,
  output logic                   tbl_write,
  output logic [10:0]            tbl_addr,
  output logic [63:0]            tbl_wdata,
  output logic                   tbl_price,
  output logic                   tbl_pointer,
  output logic                   tbl_index,
  output logic [1:0]             tbl_lane_table,
  input  logic                   tbl_taken,
  // completion
  input  logic                   front_done,
  input  logic [63:0]            front_rdata,
  input  logic                   fanout_done,
  input  logic [63:0]            fanout_rdata,
  input  logic [LANES-1:0]       lane_done,
  input  logic [LANES-1:0][63:0] lane_rdata
);

  import sbt_pkg::*;

  // REQUEST LEVEL
  // No reset on this synchronizer, so a core reset neither loses a request
  // level nor invents one.
  logic req_sync;

  sbt_sync_bit #(
    .HAS_RESET   (1'b0),
    .RESET_VALUE (1'b0)
  ) u_sync_req (
    .clk       (clk),
    .rst       (1'b0),
    .level_in  (req_level),
    .level_out (req_sync)
  );

  // HELD OPERATION
  logic        busy_q;
  logic        ack_q;
  logic        capture;
  logic        write_q;
  logic [15:0] addr_q;
  logic [63:0] wdata_q;

  assign capture = !busy_q && req_sync && !rst;

  always_ff @(posedge clk) begin
    if (capture) begin
      write_q <= op_write;
      addr_q  <= op_addr;
      wdata_q <= op_wdata;
    end
  end

  // ADDRESS DECODE
  logic [3:0] page;
  logic       sel_control;
  logic       sel_price;
  logic       sel_pointer;
  logic       sel_index;
  logic       sel_sums;
  logic       sel_bands;
  logic       sel_position;
  logic       sel_table;

  assign page         = addr_q[15:12];
  assign sel_control  = addr_q[15:3] == 13'd0;
  assign sel_price    = (page == PAGE_PRICE) && (addr_q[11:10] == 2'd0);
  assign sel_pointer  = (page == PAGE_POINTER) && (addr_q[11:8] == 4'd0);
  assign sel_index    = (page == PAGE_INDEX) && !addr_q[11];
  assign sel_sums     = (page == PAGE_SUMS) && (addr_q[11:9] == 3'd0);
  assign sel_bands    = (page == PAGE_BANDS) && (addr_q[11:9] == 3'd0);
  assign sel_position = (page == PAGE_POSITION) && (addr_q[11:9] == 3'd0);
  assign sel_table    = sel_price || sel_pointer || sel_index || sel_sums || sel_bands || sel_position;

  // COMPLETION OF TABLE OPERATIONS
  logic        table_done;
  logic [63:0] table_rdata;

  always_comb begin
    table_done  = front_done || fanout_done;
    table_rdata = (front_done ? front_rdata : 64'd0) | (fanout_done ? fanout_rdata : 64'd0);
    for (int lane = 0; lane < LANES; lane++) begin
      table_done  = table_done || lane_done[lane];
      table_rdata = table_rdata | (lane_done[lane] ? lane_rdata[lane] : 64'd0);
    end
  end

  // HANDSHAKE
  // Control and status operations take effect at the edge that raises the
  // acknowledge, so an operation is never repeated after a core reset. A
  // table operation aborted by a core reset is performed again afterwards,
  // because the request level is still high.
  logic start_q;
  logic table_wait_q;
  logic tbl_req_q;
  logic control_effect;

  assign control_effect = start_q && !sel_table;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q        <= ack_q && req_sync;
      busy_q       <= ack_q && req_sync;
      start_q      <= 1'b0;
      table_wait_q <= 1'b0;
      tbl_req_q    <= 1'b0;
    end else begin
      if (capture) begin
        busy_q  <= 1'b1;
        start_q <= 1'b1;
      end
      if (start_q) begin
        start_q      <= 1'b0;
        table_wait_q <= sel_table;
        tbl_req_q    <= sel_table;
      end
      if (tbl_taken) begin
        tbl_req_q <= 1'b0;
      end
      if (control_effect || (table_wait_q && table_done)) begin
        ack_q        <= 1'b1;
        table_wait_q <= 1'b0;
      end
      if (ack_q && !req_sync) begin
        ack_q  <= 1'b0;
        busy_q <= 1'b0;
      end
    end
  end

  assign ack_level  = ack_q;
  assign busy_level = busy_q;

  // CONTROL AND STATUS
  // A CONTROL or STATUS write whose csr_req is high at any time during a
  // core reset would enable the engine or clear the stale flag without a
  // reload, so it is acknowledged without effect while the reset flag is
  // set. rst sets the flag, and it clears at the first cycle after the reset
  // with the agent idle, its request level low and the csr_req pin seen low,
  // once either
  //  - an operation has completed here since the reset (DONE to IDLE), or
  //  - SETTLE_CYCLES clk cycles (233 ns) have passed since the reset.
  // The pin is seen through req_pin_level, a flop without reset in the
  // register port domain, at most one clk_csr cycle and this synchronizer
  // late, so a register port reset can't hide a request that the host holds
  // and a pin seen low after either event is a request that has ended. The
  // settle time covers that lag for clk_csr periods up to about 200 ns.
  // A completion alone doesn't clear the flag: a port reset can end an
  // operation here while the host still holds its csr_req, and the port then
  // passes the same operation on again.
  localparam int SETTLE_CYCLES = 256;

  logic pin_sync;

  sbt_sync_bit #(
    .HAS_RESET   (1'b0),
    .RESET_VALUE (1'b0)
  ) u_sync_pin (
    .clk       (clk),
    .rst       (1'b0),
    .level_in  (req_pin_level),
    .level_out (pin_sync)
  );

  logic       enable_q;
  logic       stale_q;
  logic       reset_seen_q;
  logic       done_seen_q;
  logic [7:0] settle_q;
  logic       write_control;
  logic       write_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
      done_seen_q  <= 1'b0;
      settle_q     <= 8'd0;
    end else if (reset_seen_q) begin
      if (settle_q != 8'(SETTLE_CYCLES - 1)) begin
        settle_q <= settle_q + 8'd1;
      end
      if (ack_q && !req_sync) begin
        done_seen_q <= 1'b1;
      end
      if ((done_seen_q || (settle_q == 8'(SETTLE_CYCLES - 1))) && !pin_sync && !req_sync && !busy_q) begin
        reset_seen_q <= 1'b0;
      end
    end
  end

  // Both writes need sel_control, so no address outside the control
  // registers, mapped or unmapped, reaches CONTROL or STATUS.
  assign write_control = control_effect && write_q && sel_control && !reset_seen_q
                         && (addr_q[2:0] == ADDR_CONTROL[2:0]);
  assign write_status  = control_effect && write_q && sel_control && !reset_seen_q
                         && (addr_q[2:0] == ADDR_STATUS[2:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      stale_q  <= 1'b1;
    end else begin
      if (write_control) begin
        enable_q <= wdata_q[0];
      end
      if (write_status && wdata_q[0]) begin
        stale_q <= 1'b0;
      end
    end
  end

  assign enable = enable_q;

  // EVENT COUNTERS
  // Events are registered here first, because they come from the far ends
  // of the block.
  logic             accepted_q;
  logic             clamped_q;
  logic             stalled_q;
  logic [2:0]       terms_q;
  logic [LANES-1:0] records_q;
  logic [2:0]       record_count;
  logic [31:0]      updates_q;
  logic [31:0]      terms_total_q;
  logic [31:0]      triggers_q;
  logic [31:0]      clamps_q;
  logic [31:0]      stalls_q;

  always_comb begin
    record_count = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      record_count = record_count + 3'(records_q[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_q    <= 1'b0;
      clamped_q     <= 1'b0;
      stalled_q     <= 1'b0;
      terms_q       <= 3'd0;
      records_q     <= '0;
      updates_q     <= 32'd0;
      terms_total_q <= 32'd0;
      triggers_q    <= 32'd0;
      clamps_q      <= 32'd0;
      stalls_q      <= 32'd0;
    end else begin
      accepted_q    <= update_accepted;
      clamped_q     <= update_clamped;
      stalled_q     <= input_stalled;
      terms_q       <= terms_issued;
      records_q     <= records_written;
      updates_q     <= updates_q + 32'(accepted_q);
      terms_total_q <= terms_total_q + 32'(terms_q);
      triggers_q    <= triggers_q + 32'(record_count);
      clamps_q      <= clamps_q + 32'(clamped_q);
      stalls_q      <= stalls_q + 32'(stalled_q);
    end
  end

  // READ DATA
  // Held while the acknowledge is high. No reset, so a core reset cannot
  // change data that the register port is about to take.
  logic [63:0] control_rdata;

  always_comb begin
    control_rdata = 64'd0;
    if (sel_control && !write_q) begin
      case (addr_q[2:0])
        3'd0:    control_rdata = ID_VALUE | 64'(LANES);
        3'd1:    control_rdata = {63'd0, enable_q};
        3'd2:    control_rdata = {63'd0, stale_q};
        3'd3:    control_rdata = {32'd0, updates_q};
        3'd4:    control_rdata = {32'd0, terms_total_q};
        3'd5:    control_rdata = {32'd0, triggers_q};
        3'd6:    control_rdata = {32'd0, clamps_q};
        default: control_rdata = {32'd0, stalls_q};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (control_effect) begin
      read_data <= control_rdata;
    end else if (table_wait_q && table_done) begin
      read_data <= table_rdata;
    end
  end

  // TABLE OPERATION
  assign tbl_req        = tbl_req_q;
  assign tbl_write      = write_q;
  assign tbl_addr       = addr_q[10:0];
  assign tbl_wdata      = wdata_q;
  assign tbl_price      = sel_price;
  assign tbl_pointer    = sel_pointer;
  assign tbl_index      = sel_index;
  assign tbl_lane_table = sel_sums ? TBL_SUMS : (sel_bands ? TBL_BANDS : TBL_POSITION);

endmodule
