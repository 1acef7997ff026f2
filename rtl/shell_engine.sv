module shell_engine (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,

  input  logic [1:0]        dispatch,
  input  logic [1:0]        cancel,
  input  logic [25:0]       dispatch_index,
  output logic [1:0]        available,

  output logic [1:0]        result_ready,
  output logic [1:0][31:0]  result_rings,
  input  logic [1:0]        result_free,

  output logic              root_ready,
  output logic              idle,

  input  logic              cfg_write,
  input  logic [3:0]        cfg_target,
  input  logic [7:0]        cfg_addr,
  input  logic [127:0]      cfg_data
);

  localparam logic [3:0] FULL_WEIGHT = 4'd14;
  localparam logic [7:0] ROOT_ADDRESS = {4'd0, FULL_WEIGHT};

  logic              phase;
  logic [1:0]        in_slot;
  logic              next_slot;

  logic [1:0][25:0]  context_index;
  logic [1:0][3:0]   context_weight;
  logic [1:0][3:0]   context_position;
  logic [1:0]        context_late;
  logic [1:0]        context_busy;
  logic [1:0]        context_started;

  logic [1:0]        result_valid;
  logic [1:0]        result_hold;
  logic [1:0]        result_write;

  logic [25:0]       operand_index;
  logic [3:0]        operand_weight;
  logic [3:0]        operand_position;
  logic              operand_late;
  logic              operand_busy;
  logic [2:0][26:0]  operand_difference;
  logic [2:0]        operand_fits;

  logic [2:0][25:0]  root_count;
  logic [2:0]        root_fits;
  logic              root_pending;
  logic              root_issue;
  logic              root_capture;

  logic [127:0]      read_data;
  logic [2:0][25:0]  read_count;
  logic [2:0]        read_fits;

  // slot phase, context A decides on even cycles
  always_ff @(posedge clk) begin
    if (reset)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  assign in_slot = phase ? 2'b10 : 2'b01;
  assign next_slot = !phase;

  // decision from the registered differences
  logic [2:0]        at_most;
  logic [1:0]        ring;
  logic [25:0]       next_index;
  logic [3:0]        next_weight;
  logic              last;
  logic              skip;
  logic              step;
  logic              finish;

  always_comb begin
    for (int i = 0; i < 3; i++)
      at_most[i] = operand_fits[i] & !operand_difference[i][26];
  end

  // ring is the number of fields at most the index
  assign ring[1] = (at_most[0] & at_most[1]) | (at_most[0] & at_most[2]) | (at_most[1] & at_most[2]);
  assign ring[0] = at_most[0] ^ at_most[1] ^ at_most[2];

  always_comb begin
    case (ring)
      2'd0:    next_index = operand_index;
      2'd1:    next_index = operand_difference[0][25:0];
      2'd2:    next_index = operand_difference[1][25:0];
      default: next_index = operand_difference[2][25:0];
    endcase
  end

  assign next_weight = operand_weight - {2'b00, ring};
  assign last = operand_position == 4'd15;

  // the last decision waits while the result register is occupied
  assign skip = operand_busy & last & |(result_valid & in_slot);
  assign step = operand_busy & !skip;
  assign finish = step & last;

  assign available = ~context_busy | (in_slot & {2{finish}});

  // context registers
  for (genvar c = 0; c < 2; c++) begin : g_context
    logic         state_clk;
    logic         rings_clk;
    logic         result_clk;
    logic         stepping;
    logic [25:0]  index_q;
    logic [3:0]   weight_q;
    logic [3:0]   position_q;
    logic [29:0]  rings_q;
    logic [31:0]  result_q;

    assign stepping = step & in_slot[c];
    assign result_write[c] = finish & in_slot[c] & !cancel[c];

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (dispatch[c] | stepping),
      .test_enable (test_enable),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (dispatch[c]) begin
        index_q <= dispatch_index;
        weight_q <= FULL_WEIGHT;
        position_q <= 4'd0;
      end
      else begin
        index_q <= next_index;
        weight_q <= next_weight;
        position_q <= operand_position + 4'd1;
      end
    end

    clock_gate u_rings_gate (
      .clk         (clk),
      .enable      (stepping),
      .test_enable (test_enable),
      .gated_clk   (rings_clk)
    );

    always_ff @(posedge rings_clk) begin
      rings_q <= {ring, rings_q[29:2]};
    end

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_write[c]),
      .test_enable (test_enable),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_q <= {ring, rings_q};
    end

    assign context_index[c] = index_q;
    assign context_weight[c] = weight_q;
    assign context_position[c] = position_q;
    assign result_rings[c] = result_q;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      // a frame dispatched in its own slot decides one cycle later
      if (dispatch[c])
        context_late[c] <= in_slot[c];
      else if (skip & in_slot[c])
        context_late[c] <= 1'b1;

      if (reset)
        context_busy[c] <= 1'b0;
      else if (dispatch[c])
        context_busy[c] <= 1'b1;
      else if (cancel[c] | (finish & in_slot[c]))
        context_busy[c] <= 1'b0;

      // busy and past its first decision
      if (reset | dispatch[c])
        context_started[c] <= 1'b0;
      else if (cancel[c] | (step & in_slot[c]))
        context_started[c] <= !cancel[c] & !last;

      // cancelling a finished frame drops its result
      if (reset)
        result_valid[c] <= 1'b0;
      else if (result_write[c])
        result_valid[c] <= 1'b1;
      else if (result_free[c] | (cancel[c] & !context_busy[c]))
        result_valid[c] <= 1'b0;
    end
  end

  // release at dispatch + 33: a frame that did not wait holds one cycle
  always_ff @(posedge clk) begin
    if (reset)
      result_hold <= 2'b00;
    else
      result_hold <= result_write & {2{!operand_late}};
  end

  assign result_ready = result_valid & ~result_hold;

  // operands for the next slot
  logic              operand_clk;
  logic              operand_busy_next;
  logic [25:0]       slot_index;
  logic              root_select;
  logic [2:0][25:0]  count;
  logic [2:0][26:0]  difference;

  assign operand_busy_next = dispatch[next_slot] | (context_busy[next_slot] & !cancel[next_slot]);
  assign slot_index = context_busy[next_slot] ? context_index[next_slot] : dispatch_index;

  // the index never exceeds 26 bits, since each step takes off a field no
  // larger than it, so a field keeps 26 bits and a flag that its top six are zero
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      read_count[i] = read_data[32 * i +: 26];
      read_fits[i] = read_data[32 * i + 26 +: 6] == 6'd0;
    end
  end

  // index and root select come from registers, so the read word passes
  // only the count select on its way to the subtractors
  assign root_select = !context_started[next_slot];
  assign count = root_select ? root_count : read_count;

  always_comb begin
    for (int i = 0; i < 3; i++)
      difference[i] = {1'b0, slot_index} - {1'b0, count[i]};
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (dispatch[next_slot] | context_busy[next_slot]),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  // the gate opens for an idle context only when it is dispatched, so the
  // selects use the busy flag and keep the late dispatch off the data inputs
  always_ff @(posedge operand_clk) begin
    operand_index <= slot_index;
    operand_difference <= difference;
    operand_fits <= root_select ? root_fits : read_fits;
    if (context_busy[next_slot]) begin
      operand_weight <= context_weight[next_slot];
      operand_position <= context_position[next_slot];
      operand_late <= context_late[next_slot];
    end
    else begin
      operand_weight <= FULL_WEIGHT;
      operand_position <= 4'd0;
      operand_late <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      operand_busy <= 1'b0;
    else
      operand_busy <= operand_busy_next;
  end

  // root word T[0][14], read again after reset and count-table writes
  logic              table_write;
  logic              root_clk;

  assign table_write = cfg_write & (cfg_target == 4'd0);
  assign root_issue = root_pending & !table_write & !reset;

  always_ff @(posedge clk) begin
    if (reset | table_write)
      root_pending <= 1'b1;
    else if (root_issue)
      root_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      root_capture <= 1'b0;
    else
      root_capture <= root_issue;
  end

  always_ff @(posedge clk) begin
    if (reset | table_write)
      root_ready <= 1'b0;
    else if (root_capture)
      root_ready <= 1'b1;
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_capture),
    .test_enable (test_enable),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge root_clk) begin
    root_count <= read_count;
    root_fits <= read_fits;
  end

  // count table port; a waiting last decision reads its word again
  logic              decision_read;
  logic [7:0]        address;

  assign decision_read = operand_busy & (!last | skip);

  always_comb begin
    if (table_write)
      address = cfg_addr;
    else if (!operand_busy)
      address = ROOT_ADDRESS;
    else if (last)
      address = {4'd15, operand_weight};
    else
      address = {operand_position + 4'd1, next_weight};
  end

  sram_256x128 u_table (
    .clk         (clk),
    .test_enable (test_enable),
    .read        (decision_read | root_issue),
    .write       (table_write),
    .address     (address),
    .write_data  (cfg_data),
    .read_data   (read_data)
  );

  assign idle = !(|context_busy) & !(|result_valid) & !root_pending & !root_capture;

  dispatch_when_free : assert property (@(posedge clk) (reset !== 1'b0) || (!(|(dispatch & ~available))));
  root_read_alone : assert property (@(posedge clk) (reset !== 1'b0) || (!(root_issue & decision_read)));
  root_before_first : assert property (@(posedge clk) (reset !== 1'b0) || (root_select == (!context_busy[next_slot] | (context_position[next_slot] == 4'd0))));
  read_before_decision : assert property (@(posedge clk) (reset !== 1'b0) || (!(operand_busy_next & !root_select & !$past(decision_read))));

endmodule
