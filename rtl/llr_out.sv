module llr_out #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,

  input  logic                 dsp_sample_valid,
  output logic                 dsp_sample_ready,
  output logic                 sample_accept,
  output logic                 stall,

  input  logic [LANES-1:0]     lane_valid,
  input  logic [LANES*72-1:0]  lane_llr,
  input  logic [LANES-1:0]     lane_busy,

  output logic [LANES*72-1:0]  fec_llr,
  output logic                 fec_llr_valid,
  input  logic                 fec_llr_ready,

  input  logic                 cfg_sample_close,
  output logic                 demap_idle
);

  logic  ready_q;
  logic  stall_q;
  logic  port_clk;
  logic  sample_offered;
  logic  sample_taken;

  // stall and sample ready follow fec_llr_ready one cycle late
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      stall_q <= 1'b0;
    end
    else begin
      ready_q <= fec_llr_ready & !cfg_sample_close;
      stall_q <= !fec_llr_ready;
    end
  end

  assign dsp_sample_ready = ready_q & !reset;
  assign stall = stall_q;

  // port handshake, held with the sample register while the lanes stall
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (reset | !stall_q),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    sample_offered <= dsp_sample_valid;
    if (reset)
      sample_taken <= 1'b0;
    else
      sample_taken <= dsp_sample_ready;
  end

  assign sample_accept = sample_offered & sample_taken;

  // two-entry skid: a beat leaves the lanes in the cycle that fec_llr_ready falls
  logic                  push;
  logic                  pop;
  logic                  head_valid;
  logic                  spare_valid;
  logic                  head_load;
  logic                  spare_load;
  logic                  head_clk;
  logic                  spare_clk;
  logic [LANES*72-1:0]   head_q;
  logic [LANES*72-1:0]   spare_q;

  assign push = (&lane_valid) & !stall_q;
  assign pop = head_valid & fec_llr_ready;
  assign head_load = (!head_valid | pop) & (spare_valid | push);
  assign spare_load = push & head_valid & (spare_valid | !pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else begin
      head_valid <= spare_valid | push | (head_valid & !pop);
      spare_valid <= spare_load | (spare_valid & !pop);
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= spare_valid ? spare_q : lane_llr;
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= lane_llr;
  end

  assign fec_llr = head_q;
  assign fec_llr_valid = head_valid & !reset;
  assign demap_idle = !ready_q & !(|lane_busy);

  ready_only_when_running : assert property (@(posedge clk) (reset !== 1'b0) || (!(ready_q & stall_q)));
  lanes_together : assert property (@(posedge clk) (reset !== 1'b0) || ((&lane_valid) == (|lane_valid)));
  skid_never_overflows : assert property (@(posedge clk) (reset !== 1'b0) || (!(push & spare_valid & !pop)));

endmodule
