module inverse_engine (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  input  logic          start,
  input  logic [31:0]   rings,
  output logic          ready,
  output logic          done,
  output logic [31:0]   result,

  input  logic          cfg_write,
  input  logic [3:0]    cfg_target,
  input  logic [7:0]    cfg_addr,
  input  logic [127:0]  cfg_data
);

  localparam logic [3:0] FULL_WEIGHT = 4'd14;

  // frame rings
  logic         rings_clk;
  logic [31:0]  rings_q;

  clock_gate u_rings_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (rings_clk)
  );

  always_ff @(posedge rings_clk) begin
    rings_q <= rings;
  end

  // one read per position, the weight follows the known rings
  logic         busy;
  logic         last;
  logic         step_clk;
  logic [3:0]   position;
  logic [3:0]   weight;
  logic         over;
  logic [1:0]   ring;
  logic         over_now;
  logic         add;
  logic [1:0]   select;
  logic [3:0]   next_weight;

  assign ring = rings_q[2 * position +: 2];
  assign last = position == 4'd15;
  assign over_now = over | ({2'b00, ring} > weight);
  assign add = !over_now & (ring != 2'd0);
  assign select = ring - 2'd1;
  assign next_weight = over_now ? 4'd0 : weight - {2'b00, ring};
  assign ready = !busy | last;

  always_ff @(posedge clk) begin
    if (reset)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (last)
      busy <= 1'b0;
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (start) begin
      position <= 4'd0;
      weight <= FULL_WEIGHT;
      over <= 1'b0;
    end
    else begin
      position <= position + 4'd1;
      weight <= next_weight;
      over <= over_now;
    end
  end

  // count table port
  logic          table_write;
  logic [7:0]    address;
  logic [127:0]  read_data;

  assign table_write = cfg_write & (cfg_target == 4'd0);
  assign address = table_write ? cfg_addr : {position, weight};

  sram_256x128 u_table (
    .clk         (clk),
    .test_enable (test_enable),
    .read        (busy),
    .write       (table_write),
    .address     (address),
    .write_data  (cfg_data),
    .read_data   (read_data)
  );

  // read in flight
  logic        fetch_valid;
  logic        fetch_clk;
  logic        fetch_add;
  logic [1:0]  fetch_select;
  logic        fetch_first;
  logic        fetch_last;
  logic        fetch_over;

  always_ff @(posedge clk) begin
    if (reset)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= busy;
  end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_add <= add;
    fetch_select <= select;
    fetch_first <= position == 4'd0;
    fetch_last <= last;
    fetch_over <= over_now;
  end

  // read register, the selected field or zero
  logic         field_valid;
  logic         field_clk;
  logic [26:0]  field;
  logic         field_first;
  logic         field_last;
  logic         field_over;

  always_ff @(posedge clk) begin
    if (reset)
      field_valid <= 1'b0;
    else
      field_valid <= fetch_valid;
  end

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (test_enable),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (fetch_add)
      field <= read_data[32 * fetch_select +: 27];
    else
      field <= 27'd0;
    field_first <= fetch_first;
    field_last <= fetch_last;
    field_over <= fetch_over;
  end

  // index accumulator, the result holds for the done cycle only
  logic         sum_clk;
  logic [26:0]  index;
  logic         index_over;

  always_ff @(posedge clk) begin
    if (reset)
      done <= 1'b0;
    else
      done <= field_valid & field_last;
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (field_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    index <= (field_first ? 27'd0 : index) + field;
    index_over <= field_over;
  end

  assign result = {index[25:0], 4'd0, !index_over & index[26], index_over};

  start_when_ready : assert property (@(posedge clk) (reset !== 1'b0) || (!(start & !ready)));

endmodule
