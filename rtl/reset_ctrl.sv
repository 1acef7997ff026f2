module reset_ctrl #(
  parameter int COPIES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic [COPIES-1:0]  reset
);

  logic reset_sampled;

  // south edge register, then one copy per unit
  always_ff @(posedge clk) begin
    reset_sampled <= !rst_n;
  end

  always_ff @(posedge clk) begin
    reset <= {COPIES{reset_sampled}};
  end

endmodule
