// Spread and basket trigger engine.
module sbt_engine #(
  parameter int LANES = 4
) (
  // leg updates
  input  logic         leg_valid,
  output logic         leg_ready,
  input  logic [63:0]  leg_data,
  // trigger records
  output logic         trig_valid,
  input  logic         trig_ready,
  output logic [103:0] trig_data,
  // register port
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [63:0]  csr_wdata,
  output logic         csr_ack,
  output logic [63:0]  csr_rdata,
  // clocks and resets
  input  logic         clk,
  input  logic         clk_csr,
  input  logic         rst_n,
  input  logic         rst_csr_n,
  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import sbt_pkg::*;

  // Scan chains are stitched by the flow after placement.
  assign scan_out = 16'd0;

  // RESETS
  logic rst_early;
  logic rst;
  logic rst_csr;
  logic rst_csr_sync_n;

  sbt_reset_sync u_reset_core (
    .clk          (clk),
    .reset_n      (rst_n),
    .reset_sync_n (),
    .rst_early    (rst_early),
    .rst          (rst)
  );

  sbt_reset_sync u_reset_csr (
    .clk          (clk_csr),
    .reset_n      (rst_csr_n),
    .reset_sync_n (rst_csr_sync_n),
    .rst_early    (),
    .rst          (rst_csr)
  );

  // REGISTER PORT
  logic        req_level;
  logic        req_pin_level;
  logic        op_write;
  logic [15:0] op_addr;
  logic [63:0] op_wdata;
  logic        core_ack;
  logic        core_busy;
  logic [63:0] core_rdata;

  sbt_csr_port u_csr_port (
    .clk_csr      (clk_csr),
    .reset_sync_n (rst_csr_sync_n),
    .rst          (rst_csr),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .req_level  (req_level),
    .req_pin_level (req_pin_level),
    .op_write   (op_write),
    .op_addr    (op_addr),
    .op_wdata   (op_wdata),
    .core_ack   (core_ack),
    .core_busy  (core_busy),
    .core_rdata (core_rdata)
  );

  // REGISTER AGENT
  logic                   enable;
  logic                   update_accepted;
  logic                   update_clamped;
  logic                   input_stalled;
  logic [2:0]             terms_issued;
  logic                   tbl_req;
  logic                   tbl_write;
  logic [10:0]            tbl_addr;
  logic [63:0]            tbl_wdata;
  logic                   tbl_price;
  logic                   tbl_pointer;
  logic                   tbl_index;
  logic [1:0]             tbl_lane_table;
  logic                   tbl_taken;
  logic                   front_done;
  logic [63:0]            front_rdata;
  logic                   fanout_done;
  logic [63:0]            fanout_rdata;
  logic [LANES-1:0]       rec_valid;
  logic [LANES-1:0][103:0] rec_data;
  logic [LANES-1:0]       lane_done;
  logic [LANES-1:0][63:0] lane_rdata;
  logic [LANES-1:0]       lane_credit_return;
  logic [LANES-1:0]       merge_credit_return;

  sbt_csr_agent #(
    .LANES (LANES)
  ) u_csr_agent (
    .clk             (clk),
    .rst             (rst),
    .req_level       (req_level),
    .req_pin_level   (req_pin_level),
    .op_write        (op_write),
    .op_addr         (op_addr),
    .op_wdata        (op_wdata),
    .ack_level       (core_ack),
    .busy_level      (core_busy),
    .read_data       (core_rdata),
    .enable          (enable),
    .update_accepted (update_accepted),
    .update_clamped  (update_clamped),
    .input_stalled   (input_stalled),
    .terms_issued    (terms_issued),
    .records_written (rec_valid),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_price       (tbl_price),
    .tbl_pointer     (tbl_pointer),
    .tbl_index       (tbl_index),
    .tbl_lane_table  (tbl_lane_table),
    .tbl_taken       (tbl_taken),
    .front_done      (front_done),
    .front_rdata     (front_rdata),
    .fanout_done     (fanout_done),
    .fanout_rdata    (fanout_rdata),
    .lane_done       (lane_done),
    .lane_rdata      (lane_rdata)
  );

  // FRONT END
  logic        head_valid;
  logic        head_op;
  logic [9:0]  head_leg;
  logic [21:0] head_seq;
  logic [23:0] head_change;
  logic [10:0] head_base;
  logic [4:0]  head_count;
  logic        head_pop;

  sbt_front u_front (
    .clk             (clk),
    .rst             (rst),
    .rst_early       (rst_early),
    .test_mode       (test_mode),
    .leg_valid       (leg_valid),
    .leg_data        (leg_data),
    .leg_ready       (leg_ready),
    .enable          (enable),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr[9:0]),
    .tbl_wdata       (tbl_wdata),
    .tbl_price       (tbl_price),
    .tbl_pointer     (tbl_pointer),
    .tbl_taken       (tbl_taken),
    .op_done         (front_done),
    .op_rdata        (front_rdata),
    .update_accepted (update_accepted),
    .update_clamped  (update_clamped),
    .input_stalled   (input_stalled),
    .head_valid      (head_valid),
    .head_op         (head_op),
    .head_leg        (head_leg),
    .head_seq        (head_seq),
    .head_change     (head_change),
    .head_base       (head_base),
    .head_count      (head_count),
    .head_pop        (head_pop)
  );

  // FAN-OUT READER
  logic [3:0]            issue_valid;
  logic [3:0][LANES-1:0] issue_lane;
  logic [3:0][8:0]       issue_basket;
  logic [3:0][4:0]       issue_entry;
  logic [3:0][15:0]      issue_ratio;
  logic [3:0][15:0]      issue_weight;
  logic                  issue_csr;
  logic                  issue_write;
  logic [1:0]            issue_table;
  logic [21:0]           issue_seq;
  logic [9:0]            issue_leg;
  logic [23:0]           issue_change;

  sbt_fanout #(
    .LANES (LANES)
  ) u_fanout (
    .clk                 (clk),
    .rst                 (rst),
    .head_valid          (head_valid),
    .head_op             (head_op),
    .head_leg            (head_leg),
    .head_seq            (head_seq),
    .head_change         (head_change),
    .head_base           (head_base),
    .head_count          (head_count),
    .head_pop            (head_pop),
    .tbl_write           (tbl_write),
    .tbl_addr            (tbl_addr),
    .tbl_wdata           (tbl_wdata),
    .tbl_index           (tbl_index),
    .tbl_lane_table      (tbl_lane_table),
    .op_done             (fanout_done),
    .op_rdata            (fanout_rdata),
    .lane_credit_return  (lane_credit_return),
    .merge_credit_return (merge_credit_return),
    .issue_valid         (issue_valid),
    .issue_lane          (issue_lane),
    .issue_basket        (issue_basket),
    .issue_entry         (issue_entry),
    .issue_ratio         (issue_ratio),
    .issue_weight        (issue_weight),
    .issue_csr           (issue_csr),
    .issue_write         (issue_write),
    .issue_table         (issue_table),
    .issue_seq           (issue_seq),
    .issue_leg           (issue_leg),
    .issue_change        (issue_change),
    .terms_issued        (terms_issued)
  );

  // CROSSBAR
  logic [LANES-1:0]  lane_valid;
  term_t [LANES-1:0] lane_term;

  sbt_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .issue_valid  (issue_valid),
    .issue_lane   (issue_lane),
    .issue_basket (issue_basket),
    .issue_entry  (issue_entry),
    .issue_ratio  (issue_ratio),
    .issue_weight (issue_weight),
    .issue_csr    (issue_csr),
    .issue_write  (issue_write),
    .issue_table  (issue_table),
    .issue_seq    (issue_seq),
    .issue_leg    (issue_leg),
    .issue_change (issue_change),
    .lane_valid   (lane_valid),
    .lane_term    (lane_term)
  );

  // LANES
  for (genvar lane_id = 0; lane_id < LANES; lane_id++) begin : g_lane
    sbt_lane #(
      .LANE  (lane_id),
      .LANES (LANES)
    ) u_lane (
      .clk           (clk),
      .rst           (rst),
      .test_mode     (test_mode),
      .in_valid      (lane_valid[lane_id]),
      .in_term       (lane_term[lane_id]),
      .credit_return (lane_credit_return[lane_id]),
      .rec_valid     (rec_valid[lane_id]),
      .rec_data      (rec_data[lane_id]),
      .csr_done      (lane_done[lane_id]),
      .csr_rdata     (lane_rdata[lane_id])
    );
  end

  // MERGE AND OUTPUT
  sbt_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .trig_ready    (trig_ready),
    .trig_valid    (trig_valid),
    .trig_data     (trig_data),
    .credit_return (merge_credit_return)
  );

endmodule
