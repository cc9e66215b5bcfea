// Fall-through queue of updates and table operations between the change stage and the fan-out reader.
module sbt_update_queue #(
  parameter int DEPTH = 5,
  parameter int WIDTH = 73
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_mode,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // POINTERS
  // A push always writes the slot under the write pointer, even when the
  // entry falls through to the head in the same cycle. Both pointers then
  // advance together, so the count and the pointers need no bypass case.
  // The pop comes late in the cycle from the fan-out reader, so it goes
  // straight into a flop and is added to the read pointer and the count one
  // cycle later.
  logic [PTR_W-1:0]   write_ptr_q;
  logic [PTR_W-1:0]   read_ptr_q;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] count_now;
  logic               pop_q;

  assign read_ptr  = !pop_q ? read_ptr_q : ((read_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : read_ptr_q + 1'b1);
  assign count_now = count_q - COUNT_W'(pop_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
      pop_q       <= 1'b0;
    end else begin
      if (push) begin
        write_ptr_q <= (write_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : write_ptr_q + 1'b1;
      end
      read_ptr_q <= read_ptr;
      count_q    <= count_now + COUNT_W'(push);
      pop_q      <= pop;
    end
  end

  assign count = count_now;

  // STORAGE
  logic [DEPTH-1:0][WIDTH-1:0] slot_data;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] data_q;

    sbt_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_ptr_q == PTR_W'(slot))),
      .test_mode (test_mode),
      .gclk      (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= push_data;
    end

    assign slot_data[slot] = data_q;
  end

  // HEAD
  assign head_valid = (count_now != '0) || push;
  assign head_data  = (count_now == '0) ? push_data : slot_data[read_ptr];

endmodule
