module tx_frame_in (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,

  input  logic [47:0]           fec_tx_bits,
  input  logic                  fec_tx_first,
  input  logic                  fec_tx_valid,
  output logic                  fec_tx_ready,

  output logic [7:0]            dispatch,
  output logic [7:0]            cancel,
  output logic [25:0]           dispatch_index,
  input  logic [7:0]            available,
  input  logic                  roots_ready,

  output logic                  head_complete,
  output logic [159:0]          head_fields,
  input  logic                  frame_done,

  output logic                  packet_valid,
  output logic [3:0]            packet_target,
  output logic [7:0]            packet_address,
  output logic [127:0]          packet_data,
  input  logic                  config_busy
);

  localparam int ENTRIES = 12;

  // store pointers are one-hot
  function automatic logic [ENTRIES-1:0] following(input logic [ENTRIES-1:0] entry);
    following = {entry[ENTRIES-2:0], entry[ENTRIES-1]};
  endfunction

  // port registers
  logic                         ready_q;
  logic                         beat_clk;
  logic [47:0]                  beat;
  logic                         beat_first;
  logic                         beat_offered;
  logic                         beat_taken;
  logic                         beat_valid;

  assign fec_tx_ready = ready_q & !reset;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fec_tx_ready),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= fec_tx_bits;
    beat_first <= fec_tx_first;
  end

  always_ff @(posedge clk) begin
    beat_offered <= fec_tx_valid;
    if (reset)
      beat_taken <= 1'b0;
    else
      beat_taken <= fec_tx_ready;
  end

  assign beat_valid = beat_offered & beat_taken;

  // frame assembly
  logic                         frame_open;
  logic                         frame_kept;
  logic [1:0]                   beat_due;
  logic [ENTRIES-1:0]           fill_entry;
  logic [ENTRIES-1:0]           head;
  logic [ENTRIES-1:0]           tail;
  logic [ENTRIES-1:0]           next_dispatch;
  logic [3:0]                   stored;
  logic [7:0]                   frame_slot;
  logic                         booted;
  logic [ENTRIES-1:0]           used;
  logic [ENTRIES-1:0]           complete;
  logic [ENTRIES-1:0]           is_data;
  logic [ENTRIES-1:0]           dispatched;

  logic                         first;
  logic                         keep;
  logic                         start;
  logic                         restart;
  logic                         discard;
  logic                         extend;
  logic                         closing;
  logic                         write;
  logic [ENTRIES-1:0]           write_entry;
  logic [1:0]                   write_beat;
  logic [5:0]                   kind;

  // A frame of a reserved kind takes no entry, so that it never stands in the
  // dispatch order. Its beats are taken and dropped. A first beat while beats
  // 1 to 3 are due replaces the open frame, and a reserved one frees its entry.
  assign kind = beat[5:0];
  assign first = beat_valid & beat_first;
  assign keep = (kind == 6'd0) | (kind == 6'd1);
  assign start = first & keep & !frame_kept;
  assign restart = first & keep & frame_kept;
  assign discard = first & !keep & frame_kept;
  assign extend = beat_valid & !beat_first & frame_open;
  assign closing = extend & frame_kept & (beat_due == 2'd3);
  assign write = start | restart | (extend & frame_kept);
  assign write_entry = start ? tail : fill_entry;
  assign write_beat = beat_first ? 2'd0 : beat_due;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_open <= 1'b0;
      frame_kept <= 1'b0;
      beat_due <= 2'd0;
      fill_entry <= '0;
    end
    else if (first) begin
      frame_open <= 1'b1;
      frame_kept <= keep;
      beat_due <= 2'd1;
      fill_entry <= write_entry;
    end
    else if (extend) begin
      frame_open <= beat_due != 2'd3;
      frame_kept <= frame_kept & (beat_due != 2'd3);
      beat_due <= beat_due + 2'd1;
    end
  end

  // frame store
  logic [ENTRIES-1:0][3:0][47:0] store;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar b = 0; b < 4; b++) begin : g_beat
      logic        slot_clk;
      logic [47:0] slot_q;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (write & write_entry[e] & (write_beat == 2'(b))),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= beat;
      end

      assign store[e][b] = slot_q;
    end
  end

  // dispatch in frame order; beat 0 goes straight from the port register
  logic                         bypass;
  logic                         candidate;
  logic [ENTRIES-1:0]           candidate_entry;
  logic [25:0]                  stored_index;
  logic                         go;
  logic                         cancel_dispatched;

  always_comb begin
    stored_index = '0;
    for (int e = 0; e < ENTRIES; e++)
      stored_index = stored_index | (store[e][0][31:6] & {26{next_dispatch[e]}});
  end

  assign bypass = start & !(|(next_dispatch & used));
  assign candidate = bypass ? (kind == 6'd0) : |(next_dispatch & used & ~dispatched & is_data);
  assign candidate_entry = bypass ? tail : next_dispatch;
  assign go = candidate & !restart & !discard & !config_busy & roots_ready & |(available & frame_slot);
  assign dispatch = go ? frame_slot : 8'd0;
  assign dispatch_index = bypass ? beat[31:6] : stored_index;

  // the context of a replaced frame is cleared and takes the new one
  assign cancel_dispatched = (restart | discard) & |(fill_entry & dispatched);
  assign cancel = cancel_dispatched ? {frame_slot[0], frame_slot[7:1]} : 8'd0;

  // oldest frame: data to the lanes, packets to config_ctrl
  logic [ENTRIES-1:0]           sendable;
  logic [ENTRIES-1:0]           packet;
  logic [3:0][47:0]             head_frame;
  logic                         consume;
  logic                         release_head;

  assign sendable = used & complete & is_data;
  assign packet = used & complete & ~is_data;

  always_comb begin
    head_frame = '0;
    for (int e = 0; e < ENTRIES; e++)
      head_frame = head_frame | (store[e] & {192{head[e]}});
  end

  assign head_complete = |(sendable & head);
  assign head_fields = {head_frame[3], head_frame[2], head_frame[1], head_frame[0][47:32]};
  assign packet_valid = |(packet & head) & !config_busy;
  assign consume = packet_valid;
  assign release_head = frame_done | consume;

  assign packet_target = head_frame[0][9:6];
  assign packet_address = head_frame[0][17:10];
  assign packet_data = {head_frame[3][15:0], head_frame[2], head_frame[1], head_frame[0][47:32]};

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (reset) begin
        used[e] <= 1'b0;
        dispatched[e] <= 1'b0;
      end
      else if ((start | restart) & write_entry[e]) begin
        used[e] <= 1'b1;
        dispatched[e] <= go & candidate_entry[e];
      end
      else begin
        if (release_head & head[e])
          used[e] <= 1'b0;
        if (discard & fill_entry[e])
          used[e] <= 1'b0;
        if (go & candidate_entry[e])
          dispatched[e] <= 1'b1;
      end

      if ((start | restart) & write_entry[e]) begin
        complete[e] <= 1'b0;
        is_data[e] <= kind == 6'd0;
      end
      else if (closing & fill_entry[e]) begin
        complete[e] <= 1'b1;
      end
    end
  end

  // pointers and counts
  logic [3:0]                   stored_next;

  assign stored_next = stored + {3'd0, start} - {3'd0, release_head} - {3'd0, discard};

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= ENTRIES'(1);
      tail <= ENTRIES'(1);
      next_dispatch <= ENTRIES'(1);
      stored <= 4'd0;
      frame_slot <= 8'd1;
    end
    else begin
      if (start)
        tail <= following(tail);
      else if (discard)
        tail <= fill_entry;
      if (release_head)
        head <= following(head);
      if (cancel_dispatched)
        next_dispatch <= fill_entry;
      else if (go)
        next_dispatch <= following(candidate_entry);
      else if (consume)
        next_dispatch <= following(next_dispatch);
      if (go)
        frame_slot <= {frame_slot[6:0], frame_slot[7]};
      else if (cancel_dispatched)
        frame_slot <= {frame_slot[0], frame_slot[7:1]};
      stored <= stored_next;
    end
  end

  // after reset the port opens once the root words are in; a beat taken now
  // and one taken next cycle may each need an entry
  always_ff @(posedge clk) begin
    if (reset) begin
      booted <= 1'b0;
      ready_q <= 1'b0;
    end
    else begin
      booted <= booted | roots_ready;
      ready_q <= (booted | roots_ready) & ({1'b0, stored_next} + {4'd0, fec_tx_ready} <= 5'd11);
    end
  end

  store_never_overflows : assert property (@(posedge clk) (reset !== 1'b0) || (!(start & (stored == 4'(ENTRIES)))));
  packets_leave_in_order : assert property (@(posedge clk) (reset !== 1'b0) || (!(consume & (next_dispatch != head))));

endmodule
