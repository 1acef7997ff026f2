module symbol_lane (
  input  logic         clk,
  input  logic         test_enable,

  input  logic         read,
  input  logic [7:0]   address,
  input  logic [3:0]   signs,
  output logic [11:0]  label,

  input  logic         cfg_write,
  input  logic [3:0]   cfg_target,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_data
);

  logic         table_write;
  logic [31:0]  read_data;
  logic         signs_clk;
  logic [3:0]   signs_q;

  assign table_write = cfg_write & (cfg_target == 4'd1);

  sram_256x32 u_codebook (
    .clk         (clk),
    .test_enable (test_enable),
    .read        (read),
    .write       (table_write),
    .address     (table_write ? cfg_addr : address),
    .write_data  (cfg_data),
    .read_data   (read_data)
  );

  // signs ride along with the read
  clock_gate u_signs_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_enable),
    .gated_clk   (signs_clk)
  );

  always_ff @(posedge signs_clk) begin
    signs_q <= signs;
  end

  // dimension d: sign at 3d+2, amplitude code from pattern bits 2d+1:2d
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      label[3 * d +: 2] = read_data[2 * d +: 2];
      label[3 * d + 2] = signs_q[d];
    end
  end

endmodule
