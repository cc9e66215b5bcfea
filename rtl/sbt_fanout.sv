// Fan-out reader with index fetch, group issue, lane collision split and lane credits.
module sbt_fanout #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  // queue head
  input  logic                        head_valid,
  input  logic                        head_op,
  input  logic [9:0]                  head_leg,
  input  logic [21:0]                 head_seq,
  input  logic [23:0]                 head_change,
  input  logic [10:0]                 head_base,
  input  logic [4:0]                  head_count,
  output logic                        head_pop,
  // table operation
  input  logic                        tbl_write,
  input  logic [10:0]                 tbl_addr,
  input  logic [63:0]                 tbl_wdata,
  input  logic                        tbl_index,
  input  logic [1:0]                  tbl_lane_table,
  output logic                        op_done,
  output logic [63:0]                 op_rdata,
  // credits
  input  logic [LANES-1:0]            lane_credit_return,
  input  logic [LANES-1:0]            merge_credit_return,
  // issued terms, one slot per group entry
  output logic [3:0]                  issue_valid,
  output logic [3:0][LANES-1:0]       issue_lane,
  output logic [3:0][8:0]             issue_basket,
  output logic [3:0][4:0]             issue_entry,
  output logic [3:0][15:0]            issue_ratio,
  output logic [3:0][15:0]            issue_weight,
  // update fields, common to every slot of one cycle
  output logic                        issue_csr,
  output logic                        issue_write,
  output logic [1:0]                  issue_table,
  output logic [21:0]                 issue_seq,
  output logic [9:0]                  issue_leg,
  output logic [23:0]                 issue_change,
  output logic [2:0]                  terms_issued
);

  import sbt_pkg::*;

  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int CREDIT_W = $clog2(FIFO_DEPTH + 3);

  // Index entry fields
  typedef struct packed {
    logic [15:0] weight;
    logic [15:0] ratio;
    logic [8:0]  basket;
  } entry_t;

  logic stall;

  // FO STAGE
  // The head is read one group of four consecutive entries at a time.
  // Entry e lies in bank e mod 4 at bank address e div 4, whose bit 8 picks
  // the macro of the bank.
  logic [2:0]  group_q;
  logic        fo_update;
  logic        fo_index_op;
  logic        fo_lane_op;
  logic [8:0]  fo_row;
  logic [8:0]  fo_row_next;
  logic [1:0]  fo_start;
  logic [4:0]  fo_remaining;
  logic        fo_last;
  logic [3:0]  fo_active;
  logic        fo_advance;

  assign fo_update    = head_valid && !head_op;
  assign fo_index_op  = head_valid && head_op && tbl_index;
  assign fo_lane_op   = head_valid && head_op && !tbl_index;
  assign fo_row       = head_base[10:2] + 9'(group_q);
  assign fo_row_next  = fo_row + 9'd1;
  assign fo_start     = head_base[1:0];
  assign fo_remaining = head_count - {group_q, 2'b00};
  assign fo_last      = head_op || (fo_remaining <= 5'd4);
  assign fo_active[0] = 1'b1;
  assign fo_active[1] = fo_remaining >= 5'd2;
  assign fo_active[2] = fo_remaining >= 5'd3;
  assign fo_active[3] = fo_remaining >= 5'd4;
  assign fo_advance   = head_valid && !stall;
  assign head_pop     = fo_advance && fo_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_q <= 3'd0;
    end else if (fo_advance) begin
      group_q <= fo_last ? 3'd0 : group_q + 3'd1;
    end
  end

  // INDEX MACROS
  // A bank whose entry wraps past bank 3 from the group start holds the
  // entry of the next row.
  logic [3:0]        bank_enable;
  logic [3:0][8:0]   bank_row;
  logic [3:0][1:0]   bank_slot;
  logic [3:0][2:0]   bank_end;
  logic [3:0]        bank_top;
  logic [3:0][1:0][63:0] index_word;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_slot[bank] = 2'(bank) - fo_start;
    assign bank_end[bank]  = 3'(fo_start) + 3'(bank_slot[bank]);
    assign bank_top[bank]  = bank_row[bank][8];

    always_comb begin
      if (fo_index_op) begin
        bank_enable[bank] = tbl_addr[1:0] == 2'(bank);
        bank_row[bank]    = tbl_addr[10:2];
      end else begin
        bank_enable[bank] = fo_update && fo_active[bank_slot[bank]];
        bank_row[bank]    = bank_end[bank][2] ? fo_row_next : fo_row;
      end
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      sbt_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (bank_enable[bank] && (bank_row[bank][8] == 1'(half))),
        .write      (fo_index_op && tbl_write),
        .addr       (bank_row[bank][7:0]),
        .write_data (tbl_wdata),
        .read_data  (index_word[bank][half])
      );
    end
  end

  // IX REGISTER
  logic        ix_valid_q;
  logic        ix_update_q;
  logic        ix_index_op_q;
  logic        ix_lane_op_q;
  logic [1:0]  ix_start_q;
  logic [3:0]  ix_active_q;
  logic [3:0]  ix_half_q;
  logic [4:0]  ix_entry_q;
  logic [9:0]  ix_leg_q;
  logic [21:0] ix_seq_q;
  logic [23:0] ix_change_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ix_valid_q <= 1'b0;
    end else begin
      ix_valid_q <= fo_advance;
    end
  end

  always_ff @(posedge clk) begin
    ix_update_q   <= fo_update;
    ix_index_op_q <= fo_index_op;
    ix_lane_op_q  <= fo_lane_op;
    ix_start_q    <= fo_start;
    ix_active_q   <= fo_active;
    ix_half_q     <= bank_top;
    ix_entry_q    <= {group_q, 2'b00};
    ix_leg_q      <= head_leg;
    ix_seq_q      <= head_seq;
    ix_change_q   <= head_change;
  end

  // IX STAGE
  // Entries are taken from the macros in a fresh cycle and from the residual
  // register after a split. Both selects are flops, so the read data only
  // passes the rotation and one mux before the issue decision.
  logic [63:0]            bank_word [4];
  entry_t [3:0]           fresh;
  entry_t [3:0]           residual_q;
  entry_t [3:0]           candidate;
  logic [3:0]             pending_q;
  logic [3:0]             active;
  logic [4:0]             residual_entry_q;
  logic [9:0]             residual_leg_q;
  logic [21:0]            residual_seq_q;
  logic [23:0]            residual_change_q;
  logic [4:0]             group_entry;
  logic [9:0]             group_leg;
  logic [21:0]            group_seq;
  logic [23:0]            group_change;
  logic [3:0][LANE_W-1:0] lane;
  logic [3:0][LANES-1:0]  lane_onehot;
  logic [LANES-1:0]       has_credit_q;
  logic [3:0]             refused;

  for (genvar bank = 0; bank < 4; bank++) begin : g_word
    assign bank_word[bank] = ix_half_q[bank] ? index_word[bank][1] : index_word[bank][0];
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_candidate
    logic [1:0] source;

    assign source            = 2'(slot) + ix_start_q;
    assign fresh[slot]       = entry_t'(bank_word[source][40:0]);
    assign candidate[slot]   = ix_valid_q ? fresh[slot] : residual_q[slot];
    assign lane[slot]        = LANE_W'(candidate[slot].basket % LANES);
    assign lane_onehot[slot] = LANES'(1) << lane[slot];
    assign refused[slot]     = active[slot] && !has_credit_q[lane[slot]];
  end

  assign active       = ix_valid_q ? (ix_active_q & {4{ix_update_q}}) : pending_q;
  assign group_entry  = ix_valid_q ? ix_entry_q : residual_entry_q;
  assign group_leg    = ix_valid_q ? ix_leg_q : residual_leg_q;
  assign group_seq    = ix_valid_q ? ix_seq_q : residual_seq_q;
  assign group_change = ix_valid_q ? ix_change_q : residual_change_q;

  // ISSUE DECISION
  // The active entries are contiguous. An entry is issued when it and every
  // active entry before it have credits and no two of them share a lane,
  // which is the longest run in entry order.
  logic       clash_01;
  logic       clash_02;
  logic       clash_12;
  logic       clash_03;
  logic       clash_13;
  logic       clash_23;
  logic [3:0] run_ok;
  logic [3:0] issue;
  logic [3:0] pending_next;

  assign clash_01 = active[0] && active[1] && (lane[0] == lane[1]);
  assign clash_02 = active[0] && active[2] && (lane[0] == lane[2]);
  assign clash_12 = active[1] && active[2] && (lane[1] == lane[2]);
  assign clash_03 = active[0] && active[3] && (lane[0] == lane[3]);
  assign clash_13 = active[1] && active[3] && (lane[1] == lane[3]);
  assign clash_23 = active[2] && active[3] && (lane[2] == lane[3]);

  assign run_ok[0] = !refused[0];
  assign run_ok[1] = run_ok[0] && !refused[1] && !clash_01;
  assign run_ok[2] = run_ok[1] && !refused[2] && !clash_02 && !clash_12;
  assign run_ok[3] = run_ok[2] && !refused[3] && !clash_03 && !clash_13 && !clash_23;

  assign issue        = active & run_ok;
  assign pending_next = active & ~issue;
  assign stall        = pending_next != 4'd0;

  // RESIDUAL REGISTER
  // Loaded with the whole group in every fresh cycle and held through the
  // split, so its enable is a flop and not the late issue decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 4'd0;
    end else begin
      pending_q <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ix_valid_q) begin
      residual_q        <= fresh;
      residual_entry_q  <= ix_entry_q;
      residual_leg_q    <= ix_leg_q;
      residual_seq_q    <= ix_seq_q;
      residual_change_q <= ix_change_q;
    end
  end

  // CREDITS
  // One counter a lane, set to the merge FIFO depth. Sums with the returns
  // are formed early, so the late take only selects between two of them.
  logic [LANES-1:0][CREDIT_W-1:0] credit_q;

  for (genvar lane_id = 0; lane_id < LANES; lane_id++) begin : g_credit
    logic                taken;
    logic [CREDIT_W-1:0] credit_kept;
    logic [CREDIT_W-1:0] credit_used;

    assign taken = (issue[0] && lane_onehot[0][lane_id])
                || (issue[1] && lane_onehot[1][lane_id])
                || (issue[2] && lane_onehot[2][lane_id])
                || (issue[3] && lane_onehot[3][lane_id]);

    assign credit_kept = credit_q[lane_id] + CREDIT_W'(lane_credit_return[lane_id]) + CREDIT_W'(merge_credit_return[lane_id]);
    assign credit_used = credit_kept - CREDIT_W'(1);

    always_ff @(posedge clk) begin
      if (rst) begin
        credit_q[lane_id]     <= CREDIT_W'(FIFO_DEPTH);
        has_credit_q[lane_id] <= 1'b1;
      end else if (taken) begin
        credit_q[lane_id]     <= credit_used;
        has_credit_q[lane_id] <= credit_kept != CREDIT_W'(1);
      end else begin
        credit_q[lane_id]     <= credit_kept;
        has_credit_q[lane_id] <= credit_kept != CREDIT_W'(0);
      end
    end
  end

  // ISSUE REGISTER
  // Terms of index entries and lane state operations leave here. A lane
  // state operation is alone in its cycle, in slot 0, and takes no credit.
  term_t            csr_op;
  logic             csr_issue;
  logic [LANES-1:0] csr_lane;

  assign csr_op    = csr_term(tbl_write, tbl_lane_table, tbl_addr[8:0], tbl_wdata);
  assign csr_issue = ix_valid_q && ix_lane_op_q;
  assign csr_lane  = LANES'(1) << LANE_W'(csr_op.basket % 9'(LANES));

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 4'd0;
    end else begin
      issue_valid <= {issue[3:1], issue[0] || csr_issue};
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_issue
    if (slot == 0) begin : g_first
      always_ff @(posedge clk) begin
        if (csr_issue) begin
          issue_lane[slot]   <= csr_lane;
          issue_basket[slot] <= csr_op.basket;
          issue_entry[slot]  <= csr_op.entry;
          issue_ratio[slot]  <= csr_op.ratio;
          issue_weight[slot] <= csr_op.weight;
        end else begin
          issue_lane[slot]   <= lane_onehot[slot];
          issue_basket[slot] <= candidate[slot].basket;
          issue_entry[slot]  <= group_entry;
          issue_ratio[slot]  <= candidate[slot].ratio;
          issue_weight[slot] <= candidate[slot].weight;
        end
      end
    end else begin : g_entry
      always_ff @(posedge clk) begin
        issue_lane[slot]   <= lane_onehot[slot];
        issue_basket[slot] <= candidate[slot].basket;
        issue_entry[slot]  <= group_entry + 5'(slot);
        issue_ratio[slot]  <= candidate[slot].ratio;
        issue_weight[slot] <= candidate[slot].weight;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (csr_issue) begin
      issue_csr    <= csr_op.csr;
      issue_write  <= csr_op.write;
      issue_table  <= csr_op.table_sel;
      issue_seq    <= csr_op.seq;
      issue_leg    <= csr_op.leg;
      issue_change <= csr_op.change;
    end else begin
      issue_csr    <= 1'b0;
      issue_write  <= 1'b0;
      issue_table  <= 2'd0;
      issue_seq    <= group_seq;
      issue_leg    <= group_leg;
      issue_change <= group_change;
    end
  end

  always_comb begin
    terms_issued = 3'd0;
    for (int slot = 0; slot < 4; slot++) begin
      terms_issued = terms_issued + 3'(issue_valid[slot] && !issue_csr);
    end
  end

  // INDEX OPERATION
  logic op_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_done_q <= 1'b0;
    end else begin
      op_done_q <= ix_valid_q && ix_index_op_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ix_valid_q && ix_index_op_q) begin
      op_rdata <= tbl_write ? 64'd0 : bank_word[tbl_addr[1:0]];
    end
  end

  assign op_done = op_done_q;

endmodule
