module smd_slice #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out,

  input  logic [12*LANES-1:0]    fec_tx_bits,
  input  logic                   fec_tx_first,
  input  logic                   fec_tx_valid,
  output logic                   fec_tx_ready,

  input  logic [12*LANES-1:0]    fec_label,
  input  logic                   fec_label_first,
  input  logic                   fec_label_valid,
  output logic                   fec_label_ready,

  output logic [12*LANES-1:0]    fec_rx_bits,
  output logic                   fec_rx_first,
  output logic                   fec_rx_valid,
  input  logic                   fec_rx_ready,

  output logic [72*LANES-1:0]    fec_llr,
  output logic                   fec_llr_valid,
  input  logic                   fec_llr_ready,

  input  logic [32*LANES-1:0]    dsp_sample,
  input  logic                   dsp_sample_valid,
  output logic                   dsp_sample_ready,

  output logic [12*LANES-1:0]    dsp_symbol,
  output logic                   dsp_symbol_valid,
  input  logic                   dsp_symbol_ready,

  input  logic [511:0]           pass_west_data,
  input  logic                   pass_west_valid,
  output logic [511:0]           pass_east_data,
  output logic                   pass_east_valid
);

  // chains are stitched after synthesis
  assign scan_out = 16'd0;

  // reset copies, one per unit
  localparam int RESET_TX_IN = 0;
  localparam int RESET_ENGINE = 1;
  localparam int RESET_TX_OUT = RESET_ENGINE + LANES;
  localparam int RESET_CONFIG = RESET_TX_OUT + 1;
  localparam int RESET_LABEL_IN = RESET_CONFIG + 1;
  localparam int RESET_INVERSE_LANE = RESET_LABEL_IN + 1;
  localparam int RESET_INVERSE_ENGINE = RESET_INVERSE_LANE + LANES;
  localparam int RESET_RX_OUT = RESET_INVERSE_ENGINE + LANES;
  localparam int RESET_DEMAP = RESET_RX_OUT + 1;
  localparam int RESET_LLR_OUT = RESET_DEMAP + LANES;
  localparam int RESET_COPIES = RESET_LLR_OUT + 1;

  logic [RESET_COPIES-1:0]       reset;

  reset_ctrl #(
    .COPIES (RESET_COPIES)
  ) u_reset_ctrl (
    .clk    (clk),
    .rst_n  (rst_n),
    .reset  (reset)
  );

  // configuration
  logic                          packet_valid;
  logic [3:0]                    packet_target;
  logic [7:0]                    packet_address;
  logic [127:0]                  packet_data;
  logic                          config_busy;
  logic                          tx_idle;
  logic                          label_idle;
  logic                          demap_idle;
  logic                          roots_ready;
  logic                          cfg_label_close;
  logic                          cfg_sample_close;
  logic                          cfg_write;
  logic [3:0]                    cfg_target;
  logic [7:0]                    cfg_addr;
  logic [127:0]                  cfg_data;
  logic [3:0][11:0]              cfg_prior;
  logic [3:0]                    cfg_llr_shift;

  config_ctrl u_config_ctrl (
    .clk              (clk),
    .reset            (reset[RESET_CONFIG]),
    .test_enable      (scan_enable),
    .packet_valid     (packet_valid),
    .packet_target    (packet_target),
    .packet_address   (packet_address),
    .packet_data      (packet_data),
    .busy             (config_busy),
    .tx_idle          (tx_idle),
    .label_idle       (label_idle),
    .demap_idle       (demap_idle),
    .roots_ready      (roots_ready),
    .cfg_label_close  (cfg_label_close),
    .cfg_sample_close (cfg_sample_close),
    .cfg_write        (cfg_write),
    .cfg_target       (cfg_target),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_prior        (cfg_prior),
    .cfg_llr_shift    (cfg_llr_shift)
  );

  // transmit: frame store and dispatch
  logic [2*LANES-1:0]            dispatch;
  logic [2*LANES-1:0]            cancel;
  logic [25:0]                   dispatch_index;
  logic [2*LANES-1:0]            available;
  logic                          head_complete;
  logic [159:0]                  head_fields;
  logic                          frame_done;

  tx_frame_in u_tx_frame_in (
    .clk            (clk),
    .reset          (reset[RESET_TX_IN]),
    .test_enable    (scan_enable),
    .fec_tx_bits    (fec_tx_bits),
    .fec_tx_first   (fec_tx_first),
    .fec_tx_valid   (fec_tx_valid),
    .fec_tx_ready   (fec_tx_ready),
    .dispatch       (dispatch),
    .cancel         (cancel),
    .dispatch_index (dispatch_index),
    .available      (available),
    .roots_ready    (roots_ready),
    .head_complete  (head_complete),
    .head_fields    (head_fields),
    .frame_done     (frame_done),
    .packet_valid   (packet_valid),
    .packet_target  (packet_target),
    .packet_address (packet_address),
    .packet_data    (packet_data),
    .config_busy    (config_busy)
  );

  // transmit: shell engines, context c of engine e is frame slot LANES * c + e
  logic [2*LANES-1:0]            result_ready;
  logic [2*LANES-1:0][31:0]      result_rings;
  logic [2*LANES-1:0]            result_free;
  logic [LANES-1:0]              root_ready;
  logic [LANES-1:0]              engine_idle;

  for (genvar e = 0; e < LANES; e++) begin : g_shell
    logic [1:0]        engine_ready;
    logic [1:0][31:0]  engine_rings;
    logic [1:0]        engine_available;

    shell_engine u_shell_engine (
      .clk            (clk),
      .reset          (reset[RESET_ENGINE + e]),
      .test_enable    (scan_enable),
      .dispatch       ({dispatch[LANES + e], dispatch[e]}),
      .cancel         ({cancel[LANES + e], cancel[e]}),
      .dispatch_index (dispatch_index),
      .available      (engine_available),
      .result_ready   (engine_ready),
      .result_rings   (engine_rings),
      .result_free    ({result_free[LANES + e], result_free[e]}),
      .root_ready     (root_ready[e]),
      .idle           (engine_idle[e]),
      .cfg_write      (cfg_write),
      .cfg_target     (cfg_target),
      .cfg_addr       (cfg_addr),
      .cfg_data       (cfg_data)
    );

    assign available[e] = engine_available[0];
    assign available[LANES + e] = engine_available[1];
    assign result_ready[e] = engine_ready[0];
    assign result_ready[LANES + e] = engine_ready[1];
    assign result_rings[e] = engine_rings[0];
    assign result_rings[LANES + e] = engine_rings[1];
  end

  assign roots_ready = &root_ready;

  // transmit: beat issue, forward codebooks, symbol skid
  logic                          lane_read;
  logic [LANES-1:0][7:0]         lane_address;
  logic [LANES-1:0][3:0]         lane_signs;
  logic [LANES-1:0][11:0]        lane_label;
  logic                          symbol_idle;

  tx_symbol_out u_tx_symbol_out (
    .clk              (clk),
    .reset            (reset[RESET_TX_OUT]),
    .test_enable      (scan_enable),
    .result_ready     (result_ready),
    .result_rings     (result_rings),
    .result_free      (result_free),
    .head_complete    (head_complete),
    .head_fields      (head_fields),
    .frame_done       (frame_done),
    .lane_read        (lane_read),
    .lane_address     (lane_address),
    .lane_signs       (lane_signs),
    .lane_label       (lane_label),
    .idle             (symbol_idle),
    .dsp_symbol       (dsp_symbol),
    .dsp_symbol_valid (dsp_symbol_valid),
    .dsp_symbol_ready (dsp_symbol_ready)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_symbol
    symbol_lane u_symbol_lane (
      .clk         (clk),
      .test_enable (scan_enable),
      .read        (lane_read),
      .address     (lane_address[j]),
      .signs       (lane_signs[j]),
      .label       (lane_label[j]),
      .cfg_write   (cfg_write),
      .cfg_target  (cfg_target),
      .cfg_addr    (cfg_addr),
      .cfg_data    (cfg_data[31:0])
    );
  end

  assign tx_idle = &engine_idle & symbol_idle;

  // receive: label frames, inverse codebooks and engines
  logic                          lookup_valid;
  logic [12*LANES-1:0]           lookup_label;
  logic [LANES-1:0][11:0]        lookup_symbol;
  logic [LANES-1:0]              inverse_start;
  logic [31:0]                   inverse_rings;
  logic [LANES-1:0]              inverse_ready;
  logic [LANES-1:0]              inverse_done;
  logic [LANES-1:0][31:0]        inverse_result;
  logic                          rx_frame_valid;
  logic [191:0]                  rx_frame;
  logic                          rx_frame_taken;

  label_in u_label_in (
    .clk             (clk),
    .reset           (reset[RESET_LABEL_IN]),
    .test_enable     (scan_enable),
    .fec_label       (fec_label),
    .fec_label_first (fec_label_first),
    .fec_label_valid (fec_label_valid),
    .fec_label_ready (fec_label_ready),
    .lookup_valid    (lookup_valid),
    .lookup_label    (lookup_label),
    .lookup_symbol   (lookup_symbol),
    .engine_start    (inverse_start),
    .engine_rings    (inverse_rings),
    .engine_ready    (inverse_ready),
    .engine_done     (inverse_done),
    .engine_result   (inverse_result),
    .frame_valid     (rx_frame_valid),
    .frame           (rx_frame),
    .frame_taken     (rx_frame_taken),
    .cfg_label_close (cfg_label_close),
    .label_idle      (label_idle)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_inverse
    inverse_lane u_inverse_lane (
      .clk          (clk),
      .reset        (reset[RESET_INVERSE_LANE + j]),
      .test_enable  (scan_enable),
      .lookup_valid (lookup_valid),
      .label        (lookup_label[12 * j +: 12]),
      .symbol       (lookup_symbol[j]),
      .cfg_write    (cfg_write),
      .cfg_target   (cfg_target),
      .cfg_addr     (cfg_addr),
      .cfg_data     (cfg_data[31:0])
    );

    inverse_engine u_inverse_engine (
      .clk         (clk),
      .reset       (reset[RESET_INVERSE_ENGINE + j]),
      .test_enable (scan_enable),
      .start       (inverse_start[j]),
      .rings       (inverse_rings),
      .ready       (inverse_ready[j]),
      .done        (inverse_done[j]),
      .result      (inverse_result[j]),
      .cfg_write   (cfg_write),
      .cfg_target  (cfg_target),
      .cfg_addr    (cfg_addr),
      .cfg_data    (cfg_data)
    );
  end

  rx_bits_out u_rx_bits_out (
    .clk          (clk),
    .reset        (reset[RESET_RX_OUT]),
    .test_enable  (scan_enable),
    .frame_valid  (rx_frame_valid),
    .frame        (rx_frame),
    .frame_taken  (rx_frame_taken),
    .fec_rx_bits  (fec_rx_bits),
    .fec_rx_first (fec_rx_first),
    .fec_rx_valid (fec_rx_valid),
    .fec_rx_ready (fec_rx_ready)
  );

  // receive: demapper lanes and the llr skid
  logic                          sample_accept;
  logic                          demap_stall;
  logic [LANES-1:0]              demap_valid;
  logic [72*LANES-1:0]           demap_llr;
  logic [LANES-1:0]              demap_busy;

  for (genvar j = 0; j < LANES; j++) begin : g_demap
    demap_lane u_demap_lane (
      .clk          (clk),
      .reset        (reset[RESET_DEMAP + j]),
      .test_enable  (scan_enable),
      .stall        (demap_stall),
      .sample_valid (sample_accept),
      .sample       (dsp_sample[32 * j +: 32]),
      .prior        (cfg_prior),
      .llr_shift    (cfg_llr_shift),
      .llr_valid    (demap_valid[j]),
      .llr          (demap_llr[72 * j +: 72]),
      .busy         (demap_busy[j])
    );
  end

  llr_out #(
    .LANES (LANES)
  ) u_llr_out (
    .clk              (clk),
    .reset            (reset[RESET_LLR_OUT]),
    .test_enable      (scan_enable),
    .dsp_sample_valid (dsp_sample_valid),
    .dsp_sample_ready (dsp_sample_ready),
    .sample_accept    (sample_accept),
    .stall            (demap_stall),
    .lane_valid       (demap_valid),
    .lane_llr         (demap_llr),
    .lane_busy        (demap_busy),
    .fec_llr          (fec_llr),
    .fec_llr_valid    (fec_llr_valid),
    .fec_llr_ready    (fec_llr_ready),
    .cfg_sample_close (cfg_sample_close),
    .demap_idle       (demap_idle)
  );

  // codeword bus
  pass_through u_pass_through (
    .clk         (clk),
    .test_enable (scan_enable),
    .west_data   (pass_west_data),
    .west_valid  (pass_west_valid),
    .east_data   (pass_east_data),
    .east_valid  (pass_east_valid)
  );

endmodule
