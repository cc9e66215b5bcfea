// Trigger merge: lane record FIFOs, oldest head first, and the output register.
module sbt_merge
  import sbt_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_mode,
  input  logic [LANES-1:0]                 rec_valid,
  input  logic [LANES-1:0][RECORD_W-1:0]   rec_data,
  input  logic                             trig_ready,
  output logic                             trig_valid,
  output logic [RECORD_W-1:0]              trig_data,
  output logic [LANES-1:0]                 credit_return
);

  localparam int SLOT_W = TAG_W + RECORD_W;

  logic [TAG_W-1:0]                tag;
  logic [LANES-1:0]                head_valid;
  logic [SLOT_W-1:0]               head_data [LANES];
  logic [LANES-1:0]                pop;

  // RECORD TAG
  // Records written in one cycle share a tag and are told apart by entry index.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag <= '0;
    end else if (|rec_valid) begin
      tag <= tag + 1'b1;
    end
  end

  // LANE FIFOS
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sbt_merge_fifo #(.WIDTH(SLOT_W), .DEPTH(FIFO_DEPTH)) u_fifo (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .push       (rec_valid[l]),
      .push_data  ({tag, rec_data[l]}),
      .pop        (pop[l]),
      .head_valid (head_valid[l]),
      .head_data  (head_data[l])
    );
  end

  // OLDEST HEAD
  // The tags held span fewer than half the tag range, so the sign of the
  // modular difference orders them.
  logic [LANES-1:0][LANES-1:0]     precedes;
  logic [LANES-1:0]                winner;

  for (genvar a = 0; a < LANES; a++) begin : g_first
    assign precedes[a][a] = 1'b1;

    for (genvar b = a + 1; b < LANES; b++) begin : g_second
      logic [TAG_W-1:0] distance;
      logic             older;

      assign distance       = head_data[a][SLOT_W-1:RECORD_W] - head_data[b][SLOT_W-1:RECORD_W];
      assign older          = distance[TAG_W-1] | ((distance == '0) & (head_data[a][ENTRY_W-1:0] < head_data[b][ENTRY_W-1:0]));
      assign precedes[a][b] = ~head_valid[b] | older;
      assign precedes[b][a] = ~head_valid[a] | ~older;
    end

    assign winner[a] = head_valid[a] & (&precedes[a]);
  end

  // OUTPUT REGISTER
  // trig_ready reaches the load enable and the pops without a register, so a
  // record can leave in every cycle.
  logic                            load;
  logic                            output_clk;
  logic [RECORD_W-1:0]             selected;

  assign load = ~trig_valid | trig_ready;
  assign pop  = winner & {LANES{load}};

  always_comb begin
    selected = '0;
    for (int l = 0; l < LANES; l++) begin
      selected = selected | ({RECORD_W{winner[l]}} & head_data[l][RECORD_W-1:0]);
    end
  end

  sbt_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load & (|head_valid)),
    .test_mode (test_mode),
    .gclk      (output_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      trig_valid <= 1'b0;
    end else if (load) begin
      trig_valid <= |head_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    trig_data <= selected;
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= '0;
    end else begin
      credit_return <= pop;
    end
  end

endmodule
