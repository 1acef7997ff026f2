module pass_through #(
  parameter int WIDTH = 512,
  parameter int GROUPS = 8
) (
  input  logic              clk,
  input  logic              test_enable,

  input  logic [WIDTH-1:0]  west_data,
  input  logic              west_valid,
  output logic [WIDTH-1:0]  east_data,
  output logic              east_valid
);

  localparam int SLICE = WIDTH / GROUPS;

  logic              west_stage_valid;

  // valid passes every cycle, in reset too
  always_ff @(posedge clk) begin
    west_stage_valid <= west_valid;
    east_valid <= west_stage_valid;
  end

  // data loads only with a valid word
  for (genvar g = 0; g < GROUPS; g++) begin : g_slice
    logic              east_clk;
    logic [SLICE-1:0]  west_stage;
    logic [SLICE-1:0]  east_stage;

    // Stage 1 in gates of 16 flip-flops: west_valid comes from the port, and
    // a gate with one buffer below it is clocked late enough for that.
    for (genvar k = 0; k < SLICE / 16; k++) begin : g_west
      logic  west_clk;

      clock_gate u_west_gate (
        .clk         (clk),
        .enable      (west_valid),
        .test_enable (test_enable),
        .gated_clk   (west_clk)
      );

      always_ff @(posedge west_clk) begin
        west_stage[16 * k +: 16] <= west_data[g * SLICE + 16 * k +: 16];
      end
    end

    clock_gate u_east_gate (
      .clk         (clk),
      .enable      (west_stage_valid),
      .test_enable (test_enable),
      .gated_clk   (east_clk)
    );

    always_ff @(posedge east_clk) begin
      east_stage <= west_stage;
    end

    assign east_data[g * SLICE +: SLICE] = east_stage;
  end

endmodule
