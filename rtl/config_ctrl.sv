module config_ctrl (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,

  input  logic                packet_valid,
  input  logic [3:0]          packet_target,
  input  logic [7:0]          packet_address,
  input  logic [127:0]        packet_data,
  output logic                busy,

  input  logic                tx_idle,
  input  logic                label_idle,
  input  logic                demap_idle,
  input  logic                roots_ready,

  output logic                cfg_label_close,
  output logic                cfg_sample_close,
  output logic                cfg_write,
  output logic [3:0]          cfg_target,
  output logic [7:0]          cfg_addr,
  output logic [127:0]        cfg_data,
  output logic [3:0][11:0]    cfg_prior,
  output logic [3:0]          cfg_llr_shift
);

  localparam logic [3:0] TARGET_COUNT = 4'd0;
  localparam logic [3:0] TARGET_FORWARD = 4'd1;
  localparam logic [3:0] TARGET_INVERSE = 4'd2;
  localparam logic [3:0] TARGET_PRIOR = 4'd3;
  localparam logic [3:0] TARGET_SHIFT = 4'd4;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    WRITE,
    ROOT
  } state_t;

  state_t                     state;
  logic [1:0]                 settle;
  logic                       tx_idle_q;
  logic                       label_idle_q;
  logic                       demap_idle_q;
  logic                       packet_clk;
  logic                       take;
  logic                       reserved;

  assign reserved = packet_target > TARGET_SHIFT;
  assign take = packet_valid & (state == IDLE);
  assign busy = state != IDLE;

  // packet registers
  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    cfg_target <= packet_target;
    cfg_addr <= packet_address;
    cfg_data <= packet_data;
  end

  always_ff @(posedge clk) begin
    tx_idle_q <= tx_idle;
    label_idle_q <= label_idle;
    demap_idle_q <= demap_idle;
  end

  // readers that must be empty for the target
  logic                       readers_idle;

  always_comb begin
    case (cfg_target)
      TARGET_COUNT:   readers_idle = tx_idle_q & label_idle_q;
      TARGET_FORWARD: readers_idle = tx_idle_q;
      TARGET_INVERSE: readers_idle = label_idle_q;
      default:        readers_idle = demap_idle_q;
    endcase
  end

  // idle inputs are registered and mean nothing before the close took
  // effect, so they are trusted only from the fourth drain cycle on
  logic                       drained;

  assign drained = (state == DRAIN) & (settle == 2'd3) & readers_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      settle <= 2'd0;
    end
    else begin
      case (state)
        IDLE: begin
          settle <= 2'd0;
          if (take & !reserved)
            state <= DRAIN;
        end
        DRAIN: begin
          if (settle != 2'd3)
            settle <= settle + 2'd1;
          if (drained)
            state <= WRITE;
        end
        WRITE: begin
          state <= (cfg_target == TARGET_COUNT) ? ROOT : IDLE;
        end
        default: begin
          if (roots_ready)
            state <= IDLE;
        end
      endcase
    end
  end

  // closes and the write strobe
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_label_close <= 1'b0;
      cfg_sample_close <= 1'b0;
      cfg_write <= 1'b0;
    end
    else begin
      if (take & !reserved) begin
        cfg_label_close <= (packet_target == TARGET_COUNT) | (packet_target == TARGET_INVERSE);
        cfg_sample_close <= (packet_target == TARGET_PRIOR) | (packet_target == TARGET_SHIFT);
      end
      else if (state == WRITE) begin
        cfg_label_close <= 1'b0;
        cfg_sample_close <= 1'b0;
      end
      cfg_write <= drained & (cfg_target <= TARGET_INVERSE);
    end
  end

  // ring priors and llr shift
  logic                       prior_clk;
  logic                       shift_clk;
  logic                       load_prior;
  logic                       load_shift;

  assign load_prior = drained & (cfg_target == TARGET_PRIOR);
  assign load_shift = drained & (cfg_target == TARGET_SHIFT);

  clock_gate u_prior_gate (
    .clk         (clk),
    .enable      (load_prior | reset),
    .test_enable (test_enable),
    .gated_clk   (prior_clk)
  );

  always_ff @(posedge prior_clk) begin
    for (int r = 0; r < 4; r++) begin
      if (reset)
        cfg_prior[r] <= 12'd0;
      else
        cfg_prior[r] <= cfg_data[16 * r +: 12];
    end
  end

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (load_shift | reset),
    .test_enable (test_enable),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (reset)
      cfg_llr_shift <= 4'd0;
    else
      cfg_llr_shift <= cfg_data[3:0];
  end

endmodule
