// Two-port 128x64 memory wrapper with a byte write mask.
module sbt_sram_128x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_mask,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  logic write_select_n;
  logic read_select_n;

  assign write_select_n = ~write_enable;
  assign read_select_n  = ~read_enable;

  sram_128x64_1r1w u_sram (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (write_select_n),
    .wmask0 (write_mask),
    .addr0  (write_addr),
    .din0   (write_data),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
