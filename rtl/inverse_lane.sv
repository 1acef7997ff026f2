module inverse_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         lookup_valid,
  input  logic [11:0]  label,
  output logic [11:0]  symbol,

  input  logic         cfg_write,
  input  logic [3:0]   cfg_target,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_data
);

  logic         table_write;
  logic [7:0]   pattern;
  logic [7:0]   address;
  logic [31:0]  read_data;

  // amplitude bits of the four dimensions, dimension 3 most significant
  assign pattern = {label[10:9], label[7:6], label[4:3], label[1:0]};
  assign table_write = cfg_write & (cfg_target == 4'd2);
  assign address = table_write ? cfg_addr : pattern;

  sram_256x32 u_table (
    .clk         (clk),
    .test_enable (test_enable),
    .read        (lookup_valid),
    .write       (table_write),
    .address     (address),
    .write_data  (cfg_data),
    .read_data   (read_data)
  );

  // signs wait beside the read
  logic        read_pending;
  logic        signs_clk;
  logic        symbol_clk;
  logic [3:0]  signs;
  logic [11:0] symbol_q;

  always_ff @(posedge clk) begin
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= lookup_valid;
  end

  clock_gate u_signs_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (test_enable),
    .gated_clk   (signs_clk)
  );

  always_ff @(posedge signs_clk) begin
    signs <= {label[11], label[8], label[5], label[2]};
  end

  // ring, signs and in-ring index
  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    symbol_q <= {read_data[7:6], signs, read_data[5:0]};
  end

  assign symbol = symbol_q;

endmodule
