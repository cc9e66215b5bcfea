// Crossbar from the four issue slots to the lane input registers.
module sbt_crossbar #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_mode,
  // issue slots
  input  logic [3:0]                   issue_valid,
  input  logic [3:0][LANES-1:0]        issue_lane,
  input  logic [3:0][8:0]              issue_basket,
  input  logic [3:0][4:0]              issue_entry,
  input  logic [3:0][15:0]             issue_ratio,
  input  logic [3:0][15:0]             issue_weight,
  input  logic                         issue_csr,
  input  logic                         issue_write,
  input  logic [1:0]                   issue_table,
  input  logic [21:0]                  issue_seq,
  input  logic [9:0]                   issue_leg,
  input  logic [23:0]                  issue_change,
  // lane input registers
  output logic [LANES-1:0]             lane_valid,
  output sbt_pkg::term_t [LANES-1:0]   lane_term
);

  import sbt_pkg::*;

  // Slots of one cycle carry distinct lanes, so each lane takes an AND-OR of
  // the slots that name it. Only the per-entry fields are switched, because
  // the update fields are common to all slots of a cycle.
  for (genvar lane_id = 0; lane_id < LANES; lane_id++) begin : g_lane
    logic [3:0] select;
    logic       valid_next;
    term_t      term_next;
    term_t      term_q;
    logic       term_clk;

    for (genvar slot = 0; slot < 4; slot++) begin : g_select
      assign select[slot] = issue_valid[slot] && issue_lane[slot][lane_id];
    end

    assign valid_next = select != 4'd0;

    always_comb begin
      term_next           = '0;
      term_next.csr       = issue_csr;
      term_next.write     = issue_write;
      term_next.table_sel = issue_table;
      term_next.seq       = issue_seq;
      term_next.leg       = issue_leg;
      term_next.change    = issue_change;
      term_next.basket    = (select[0] ? issue_basket[0] : 9'd0)
                          | (select[1] ? issue_basket[1] : 9'd0)
                          | (select[2] ? issue_basket[2] : 9'd0)
                          | (select[3] ? issue_basket[3] : 9'd0);
      term_next.entry     = (select[0] ? issue_entry[0] : 5'd0)
                          | (select[1] ? issue_entry[1] : 5'd0)
                          | (select[2] ? issue_entry[2] : 5'd0)
                          | (select[3] ? issue_entry[3] : 5'd0);
      term_next.ratio     = (select[0] ? issue_ratio[0] : 16'd0)
                          | (select[1] ? issue_ratio[1] : 16'd0)
                          | (select[2] ? issue_ratio[2] : 16'd0)
                          | (select[3] ? issue_ratio[3] : 16'd0);
      term_next.weight    = (select[0] ? issue_weight[0] : 16'd0)
                          | (select[1] ? issue_weight[1] : 16'd0)
                          | (select[2] ? issue_weight[2] : 16'd0)
                          | (select[3] ? issue_weight[3] : 16'd0);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_valid[lane_id] <= 1'b0;
      end else begin
        lane_valid[lane_id] <= valid_next;
      end
    end

    sbt_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid_next),
      .test_mode (test_mode),
      .gclk      (term_clk)
    );

    always_ff @(posedge term_clk) begin
      term_q <= term_next;
    end

    assign lane_term[lane_id] = term_q;
  end

endmodule
