module label_in (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,

  input  logic [47:0]       fec_label,
  input  logic              fec_label_first,
  input  logic              fec_label_valid,
  output logic              fec_label_ready,

  output logic              lookup_valid,
  output logic [47:0]       lookup_label,
  input  logic [3:0][11:0]  lookup_symbol,

  output logic [3:0]        engine_start,
  output logic [31:0]       engine_rings,
  input  logic [3:0]        engine_ready,
  input  logic [3:0]        engine_done,
  input  logic [3:0][31:0]  engine_result,

  output logic              frame_valid,
  output logic [191:0]      frame,
  input  logic              frame_taken,

  input  logic              cfg_label_close,
  output logic              label_idle
);

  localparam int ENTRIES = 8;

  // port registers
  logic         ready_q;
  logic         beat_clk;
  logic [47:0]  beat;
  logic         beat_first;
  logic         beat_offered;
  logic         beat_taken;
  logic         beat_valid;

  assign fec_label_ready = ready_q & !reset;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fec_label_ready),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= fec_label;
    beat_first <= fec_label_first;
  end

  always_ff @(posedge clk) begin
    beat_offered <= fec_label_valid;
    if (reset)
      beat_taken <= 1'b0;
    else
      beat_taken <= fec_label_ready;
  end

  assign beat_valid = beat_offered & beat_taken;

  // frame assembly, the open frame always owns the tail entry
  logic         frame_open;
  logic [1:0]   beat_due;
  logic [2:0]   tail;
  logic [3:0]   used;
  logic         start;
  logic         restart;
  logic         extend;
  logic         closing;
  logic         keep;
  logic [1:0]   write_beat;
  logic         open_next;
  logic [1:0]   due_next;
  logic [3:0]   used_next;

  assign start = beat_valid & beat_first & !frame_open;
  assign restart = beat_valid & beat_first & frame_open;
  assign extend = beat_valid & !beat_first & frame_open;
  assign closing = extend & (beat_due == 2'd3);
  assign keep = start | restart | extend;
  assign write_beat = beat_first ? 2'd0 : beat_due;

  always_comb begin
    open_next = frame_open;
    due_next = beat_due;
    if (start | restart) begin
      open_next = 1'b1;
      due_next = 2'd1;
    end
    else if (extend) begin
      open_next = !closing;
      due_next = beat_due + 2'd1;
    end
    // A select on the two late bits, not an add: the ready input then reaches
    // used_next and ready_q through no adder carry cell, whose carry-to-sum
    // arc the timing model writer drops.
    used_next = used;
    if (start & !frame_taken) used_next = used + 4'd1;
    if (!start & frame_taken) used_next = used - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_open <= 1'b0;
      beat_due <= 2'd0;
      tail <= 3'd0;
      used <= 4'd0;
    end
    else begin
      frame_open <= open_next;
      beat_due <= due_next;
      used <= used_next;
      if (closing)
        tail <= tail + 3'd1;
    end
  end

  // the beat taken this cycle is still unseen: it may close the open frame, and the
  // beat after it may then start a new one, which needs a free entry and no drain
  always_ff @(posedge clk) begin
    if (reset)
      ready_q <= 1'b0;
    else
      ready_q <= (open_next & ((due_next != 2'd3) | !fec_label_ready)) | ((used_next != 4'(ENTRIES)) & !cfg_label_close);
  end

  // codebook reads in the lanes
  logic         lookup_pending;
  logic         symbol_valid;
  logic         pending_clk;
  logic         symbol_clk;
  logic [1:0]   pending_beat;
  logic [2:0]   pending_entry;
  logic [1:0]   symbol_beat;
  logic [2:0]   symbol_entry;

  assign lookup_valid = keep;
  assign lookup_label = beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_pending <= 1'b0;
      symbol_valid <= 1'b0;
    end
    else begin
      lookup_pending <= keep;
      symbol_valid <= lookup_pending;
    end
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (keep),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_beat <= write_beat;
    pending_entry <= tail;
  end

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (lookup_pending),
    .test_enable (test_enable),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    symbol_beat <= pending_beat;
    symbol_entry <= pending_entry;
  end

  // frame store: in-ring fields, and a header that holds the rings until the result replaces them
  logic [39:0]                    symbol_fields;
  logic [7:0]                     symbol_rings;
  logic [2:0]                     dispatch_entry;
  logic [2:0]                     result_entry;
  logic [2:0]                     head;
  logic                           result_write;
  logic [31:0]                    result;
  logic [ENTRIES-1:0]             complete;
  logic [ENTRIES-1:0]             finished;
  logic [ENTRIES-1:0][3:0][39:0]  fields;
  logic [ENTRIES-1:0][3:0][7:0]   header;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      symbol_fields[10 * j +: 10] = lookup_symbol[j][9:0];
      symbol_rings[2 * j +: 2] = lookup_symbol[j][11:10];
    end
  end

  assign result_write = |engine_done;
  assign result = engine_result[result_entry[1:0]];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    for (genvar k = 0; k < 4; k++) begin : g_beat
      logic         fill;
      logic         report;
      logic         fields_clk;
      logic         header_clk;
      logic [39:0]  fields_q;
      logic [7:0]   header_q;

      assign fill = symbol_valid & (symbol_entry == 3'(i)) & (symbol_beat == 2'(k));
      assign report = result_write & (result_entry == 3'(i));

      clock_gate u_fields_gate (
        .clk         (clk),
        .enable      (fill),
        .test_enable (test_enable),
        .gated_clk   (fields_clk)
      );

      always_ff @(posedge fields_clk) begin
        fields_q <= symbol_fields;
      end

      clock_gate u_header_gate (
        .clk         (clk),
        .enable      (fill | report),
        .test_enable (test_enable),
        .gated_clk   (header_clk)
      );

      always_ff @(posedge header_clk) begin
        header_q <= report ? result[8 * k +: 8] : symbol_rings;
      end

      assign fields[i][k] = fields_q;
      assign header[i][k] = header_q;
    end
  end

  // dispatch in frame order, entry i to engine i mod 4
  logic  dispatch;

  assign dispatch = complete[dispatch_entry] & engine_ready[dispatch_entry[1:0]];
  assign engine_rings = header[dispatch_entry];

  always_comb begin
    engine_start = 4'd0;
    engine_start[dispatch_entry[1:0]] = dispatch;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      complete <= '0;
      finished <= '0;
      dispatch_entry <= 3'd0;
      result_entry <= 3'd0;
      head <= 3'd0;
    end
    else begin
      if (symbol_valid & (symbol_beat == 2'd3))
        complete[symbol_entry] <= 1'b1;
      if (dispatch) begin
        complete[dispatch_entry] <= 1'b0;
        dispatch_entry <= dispatch_entry + 3'd1;
      end
      if (result_write) begin
        finished[result_entry] <= 1'b1;
        result_entry <= result_entry + 3'd1;
      end
      if (frame_taken) begin
        finished[head] <= 1'b0;
        head <= head + 3'd1;
      end
    end
  end

  assign frame_valid = finished[head];
  assign frame = {fields[head], header[head]};

  assign label_idle = !ready_q & !beat_valid & !lookup_pending & !symbol_valid & (used == 4'd0);

  results_in_order : assert property (@(posedge clk) (reset !== 1'b0) || (!result_write | (engine_done == 4'(1 << result_entry[1:0]))));
  store_never_overflows : assert property (@(posedge clk) (reset !== 1'b0) || (!(start & (used == 4'(ENTRIES)))));
  taken_when_valid : assert property (@(posedge clk) (reset !== 1'b0) || (!(frame_taken & !frame_valid)));

endmodule
