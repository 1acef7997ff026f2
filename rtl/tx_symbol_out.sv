module tx_symbol_out (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,

  input  logic [7:0]          result_ready,
  input  logic [7:0][31:0]    result_rings,
  output logic [7:0]          result_free,

  input  logic                head_complete,
  input  logic [159:0]        head_fields,
  output logic                frame_done,

  output logic                lane_read,
  output logic [3:0][7:0]     lane_address,
  output logic [3:0][3:0]     lane_signs,
  input  logic [3:0][11:0]    lane_label,

  output logic                idle,

  output logic [47:0]         dsp_symbol,
  output logic                dsp_symbol_valid,
  input  logic                dsp_symbol_ready
);

  logic [7:0]                 order;
  logic [1:0]                 beat_index;
  logic                       in_flight;
  logic [2:0]                 held;
  logic                       head_valid;

  // issue one beat of the oldest frame, in round robin context order
  logic                       issue;
  logic                       head_ready;
  logic [31:0]                rings;
  logic [7:0]                 beat_rings;
  logic [39:0]                beat_fields;

  // one-hot context order
  always_comb begin
    rings = '0;
    for (int c = 0; c < 8; c++)
      rings = rings | (result_rings[c] & {32{order[c]}});
  end

  assign head_ready = |(result_ready & order);
  assign beat_rings = rings[8 * beat_index +: 8];
  assign beat_fields = head_fields[40 * beat_index +: 40];

  // a beat issued now reaches the skid at the end of the next cycle
  assign issue = !reset & head_ready & head_complete & ({1'b0, held} + {3'd0, in_flight} <= 4'd3);

  assign lane_read = issue;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_address[j] = {beat_rings[2 * j +: 2], beat_fields[10 * j +: 6]};
      lane_signs[j] = beat_fields[10 * j + 6 +: 4];
    end
  end

  assign frame_done = issue & (beat_index == 2'd3);
  assign result_free = frame_done ? order : 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      order <= 8'd1;
      beat_index <= 2'd0;
      in_flight <= 1'b0;
    end
    else begin
      in_flight <= issue;
      if (issue)
        beat_index <= beat_index + 2'd1;
      if (frame_done)
        order <= {order[6:0], order[7]};
    end
  end

  assign idle = !in_flight;

  // four-beat skid, entry 0 drives the port; dsp_symbol_ready only picks
  // between two enables of each entry, so it reaches four clock gates and
  // no data mux
  logic [3:0][47:0]           skid;
  logic                       pop;
  logic [2:0]                 held_kept;
  logic [2:0]                 held_popped;

  assign pop = head_valid & dsp_symbol_ready;
  assign held_kept = held + {2'd0, in_flight};
  assign held_popped = held_kept - 3'd1;

  for (genvar i = 0; i < 4; i++) begin : g_skid
    logic        entry_clk;
    logic        from_next;
    logic        enable_pop;
    logic        enable_hold;
    logic [47:0] entry_q;

    assign from_next = 3'(i + 1) < held;
    assign enable_pop = from_next | (in_flight & (held == 3'(i + 1)));
    assign enable_hold = in_flight & (held == 3'(i));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (pop ? enable_pop : enable_hold),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    if (i < 3) begin : g_next
      always_ff @(posedge entry_clk) begin
        entry_q <= from_next ? skid[i + 1] : lane_label;
      end
    end
    else begin : g_last
      always_ff @(posedge entry_clk) begin
        entry_q <= lane_label;
      end
    end

    assign skid[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 3'd0;
      head_valid <= 1'b0;
    end
    else begin
      held <= pop ? held_popped : held_kept;
      head_valid <= pop ? (held_popped != 3'd0) : (held_kept != 3'd0);
    end
  end

  assign dsp_symbol = skid[0];
  assign dsp_symbol_valid = head_valid & !reset;

  skid_never_overflows : assert property (@(posedge clk) (reset !== 1'b0) || (!(in_flight & !pop & (held == 3'd4))));

endmodule
