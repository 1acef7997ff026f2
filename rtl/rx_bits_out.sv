module rx_bits_out (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  input  logic          frame_valid,
  input  logic [191:0]  frame,
  output logic          frame_taken,

  output logic [47:0]   fec_rx_bits,
  output logic          fec_rx_first,
  output logic          fec_rx_valid,
  input  logic          fec_rx_ready
);

  logic         valid_q;
  logic [1:0]   beat;
  logic         load;
  logic         bits_clk;
  logic [47:0]  bits_q;
  logic         first_q;
  logic         sequence_q;

  // next beat moves in as the current one leaves
  assign load = frame_valid & (!valid_q | fec_rx_ready);
  assign frame_taken = load & (beat == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      beat <= 2'd0;
    end
    else if (load) begin
      valid_q <= 1'b1;
      beat <= beat + 2'd1;
    end
    else if (fec_rx_ready) begin
      valid_q <= 1'b0;
    end
  end

  clock_gate u_bits_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (bits_clk)
  );

  // status bit 2 of beat 0 carries the frame's sequence bit
  always_ff @(posedge bits_clk) begin
    bits_q <= frame[48 * beat +: 48];
    if (beat == 2'd0)
      bits_q[2] <= sequence_q;
  end

  // The sequence bit changes as each beat 0 moves in, so the first frame
  // after reset has 0 and every later one the inverse of the one before.
  always_ff @(posedge clk) begin
    if (reset)
      sequence_q <= 1'b0;
    else if (load & (beat == 2'd0))
      sequence_q <= !sequence_q;
  end

  // the first-beat flag is a control output, so it is reset
  always_ff @(posedge clk) begin
    if (reset)
      first_q <= 1'b0;
    else if (load)
      first_q <= beat == 2'd0;
  end

  assign fec_rx_bits = bits_q;
  assign fec_rx_first = first_q;
  assign fec_rx_valid = valid_q & !reset;

endmodule
