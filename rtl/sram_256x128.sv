module sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The macro takes a clock edge only in a cycle with an access, since an edge
  // costs energy whether the macro is enabled or not.
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (read | write),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // single port: a table write never meets a read
  read_write_apart : assert property (@(posedge clk) !(read === 1'b1 && write === 1'b1));

endmodule
