`timescale 1ns/1ps

module xreset_tb;

  localparam int RESET_CYCLE = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int CYCLE_LIMIT = 20000;
  localparam int TX_DEPTH = 16384;
  localparam int STREAM_DEPTH = 8192;

  logic clk = 1'b0;
  always #5 clk = !clk;

  // inputs idle and known from the start, rst_n unknown until the reset
  logic rst_n = 1'bx;
  logic [47:0] fec_tx_bits = '0;
  logic fec_tx_first = 1'b0;
  logic fec_tx_valid = 1'b0;
  logic [47:0] fec_label = '0;
  logic fec_label_first = 1'b0;
  logic fec_label_valid = 1'b0;
  logic [127:0] dsp_sample = '0;
  logic dsp_sample_valid = 1'b0;
  logic [511:0] pass_west_data = '0;
  logic pass_west_valid = 1'b0;

  wire [15:0] scan_out;
  wire fec_tx_ready, fec_label_ready, fec_rx_first, fec_rx_valid, fec_llr_valid;
  wire dsp_sample_ready, dsp_symbol_valid, pass_east_valid;
  wire [47:0] fec_rx_bits;
  wire [287:0] fec_llr;
  wire [47:0] dsp_symbol;
  wire [511:0] pass_east_data;

  smd_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out),
    .fec_tx_bits(fec_tx_bits),
    .fec_tx_first(fec_tx_first),
    .fec_tx_valid(fec_tx_valid),
    .fec_tx_ready(fec_tx_ready),
    .fec_label(fec_label),
    .fec_label_first(fec_label_first),
    .fec_label_valid(fec_label_valid),
    .fec_label_ready(fec_label_ready),
    .fec_rx_bits(fec_rx_bits),
    .fec_rx_first(fec_rx_first),
    .fec_rx_valid(fec_rx_valid),
    .fec_rx_ready(1'b1),
    .fec_llr(fec_llr),
    .fec_llr_valid(fec_llr_valid),
    .fec_llr_ready(1'b1),
    .dsp_sample(dsp_sample),
    .dsp_sample_valid(dsp_sample_valid),
    .dsp_sample_ready(dsp_sample_ready),
    .dsp_symbol(dsp_symbol),
    .dsp_symbol_valid(dsp_symbol_valid),
    .dsp_symbol_ready(1'b1),
    .pass_west_data(pass_west_data),
    .pass_west_valid(pass_west_valid),
    .pass_east_data(pass_east_data),
    .pass_east_valid(pass_east_valid)
  );

  // the bench's cases: table packets, then the first data frame, label frame and sample beat
  logic [99:0] tx_mem [TX_DEPTH];
  logic [99:0] label_mem [STREAM_DEPTH];
  logic [175:0] sample_mem [STREAM_DEPTH];
  logic [47:0] symbol_mem [STREAM_DEPTH];
  logic [51:0] rx_mem [STREAM_DEPTH];
  logic [287:0] llr_mem [STREAM_DEPTH];

  string cases;
  int reset_cycles;
  int tx_beats;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/workload";
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 1;
    $readmemh({cases, "_tx.hex"}, tx_mem);
    $readmemh({cases, "_label.hex"}, label_mem);
    $readmemh({cases, "_sample.hex"}, sample_mem);
    $readmemh({cases, "_symbol.hex"}, symbol_mem);
    $readmemh({cases, "_rx.hex"}, rx_mem);
    $readmemh({cases, "_llr.hex"}, llr_mem);
    tx_beats = 0;
    while (tx_beats < TX_DEPTH && !$isunknown(tx_mem[tx_beats]) && !tx_mem[tx_beats][53]) tx_beats++;
    if (tx_beats >= TX_DEPTH || $isunknown(tx_mem[tx_beats])) begin
      $error("no data frame in %s_tx.hex", cases);
      $finish;
    end
    tx_beats++;
    $display("reset for %0d cycles, then %0d transmit beats up to the first data frame", reset_cycles, tx_beats);
  end

  // outputs are sampled at the falling edge, inputs driven just after the rising edge
  int cycle = 1;
  int errors = 0;
  int unknown_count [8] = '{default: 0};
  int unknown_first [8] = '{default: 0};
  int unknown_last [8] = '{default: 0};
  string control_name [8] = '{"pass_east_valid", "dsp_symbol_valid", "fec_llr_valid", "fec_rx_first", "fec_rx_valid",
                              "dsp_sample_ready", "fec_label_ready", "fec_tx_ready"};
  int tx_sent = 0;
  int label_sent = 0;
  int sample_sent = 0;
  int symbol_seen = 0;
  int rx_seen = 0;
  int llr_seen = 0;
  int idle_after = 0;
  logic [7:0] control;

  task automatic fail(string message);
    errors++;
    if (errors <= 30) $error("cycle %0d: %s", cycle, message);
  endtask

  always @(negedge clk) begin
    control = {fec_tx_ready, fec_label_ready, dsp_sample_ready, fec_rx_valid, fec_rx_first, fec_llr_valid,
               dsp_symbol_valid, pass_east_valid};
    if (cycle >= RESET_CYCLE + 2) begin
      // Ready and valid outputs are gated by the units' reset registers from
      // n + 2, but fec_rx_first is a plain register, cleared one cycle later.
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if ($isunknown(control[bit_index]) && (bit_index != 3 || cycle >= RESET_CYCLE + 3)) begin
          if (unknown_count[bit_index] == 0) begin
            unknown_first[bit_index] = cycle;
            fail($sformatf("%s is %b", control_name[bit_index], control[bit_index]));
          end
          unknown_count[bit_index]++;
          unknown_last[bit_index] = cycle;
        end
      end
      if (cycle <= RESET_CYCLE + reset_cycles + 1
          && {fec_tx_ready, fec_label_ready, dsp_sample_ready, fec_rx_valid, fec_llr_valid, dsp_symbol_valid} !== 6'b0)
        fail("a ready or valid output is not low in reset");
    end

    // output beats against the model's
    if (dsp_symbol_valid === 1'b1) begin
      if (symbol_seen < 4 && dsp_symbol !== symbol_mem[symbol_seen])
        fail($sformatf("dsp_symbol beat %0d: expected %h got %h", symbol_seen, symbol_mem[symbol_seen], dsp_symbol));
      if (symbol_seen >= 4) fail("dsp_symbol beat beyond the first frame");
      symbol_seen++;
    end
    if (fec_rx_valid === 1'b1) begin
      if (rx_seen < 4 && {fec_rx_first, fec_rx_bits} !== rx_mem[rx_seen][48:0])
        fail($sformatf("fec_rx beat %0d: expected %h got %h", rx_seen, rx_mem[rx_seen][48:0], {fec_rx_first, fec_rx_bits}));
      if (rx_seen >= 4) fail("fec_rx beat beyond the first frame");
      rx_seen++;
    end
    if (fec_llr_valid === 1'b1) begin
      if (llr_seen < 1 && fec_llr !== llr_mem[0])
        fail($sformatf("fec_llr beat 0: expected %h got %h", llr_mem[0], fec_llr));
      if (llr_seen >= 1) fail("fec_llr beat beyond the first");
      llr_seen++;
    end
  end

  always @(posedge clk) begin
    logic take_tx;
    logic take_label;
    logic take_sample;
    take_tx = fec_tx_valid && control[7] === 1'b1;
    take_label = fec_label_valid && control[6] === 1'b1;
    take_sample = dsp_sample_valid && control[5] === 1'b1;
    #1;
    cycle++;

    // reset: rst_n low from cycle RESET_CYCLE
    if (cycle >= RESET_CYCLE + reset_cycles) rst_n = 1'b1;
    else if (cycle >= RESET_CYCLE) rst_n = 1'b0;

    // the codeword bus keeps moving
    pass_west_valid = cycle % 3 != 0;
    pass_west_data = {16{$urandom()}};

    // transmit: every packet, then one data frame
    if (take_tx) tx_sent++;
    fec_tx_valid = cycle > RESET_CYCLE + reset_cycles + IDLE_CYCLES && tx_sent < tx_beats;
    {fec_tx_first, fec_tx_bits} = fec_tx_valid ? tx_mem[tx_sent][48:0] : 49'h0;

    // receive: one label frame and one sample beat once the symbols are out
    if (take_label) label_sent++;
    if (take_sample) sample_sent++;
    fec_label_valid = symbol_seen >= 4 && label_sent < 4;
    {fec_label_first, fec_label} = fec_label_valid ? label_mem[label_sent][48:0] : 49'h0;
    dsp_sample_valid = symbol_seen >= 4 && sample_sent < 1;
    dsp_sample = dsp_sample_valid ? sample_mem[0][127:0] : 128'h0;

    if (rx_seen >= 4 && llr_seen >= 1) idle_after++;
    if (idle_after > 100 || cycle > CYCLE_LIMIT) begin
      if (symbol_seen < 4 || rx_seen < 4 || llr_seen < 1)
        fail($sformatf("traffic stopped: %0d of %0d transmit beats in, %0d symbol, %0d rx and %0d llr beats out",
                       tx_sent, tx_beats, symbol_seen, rx_seen, llr_seen));
      $display("%0d transmit beats in, %0d symbol, %0d rx and %0d llr beats out", tx_sent, symbol_seen, rx_seen,
               llr_seen);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        if (unknown_count[bit_index] > 0)
          $display("%s unknown in %0d cycles, from cycle %0d to %0d", control_name[bit_index],
                   unknown_count[bit_index], unknown_first[bit_index], unknown_last[bit_index]);
      if (errors == 0)
        $display("xreset check: PASS (reset of %0d cycles, no control output unknown in %0d cycles, first frames as the model's)",
                 reset_cycles, cycle - RESET_CYCLE - 2);
      else
        $error("xreset check: FAIL, %0d errors", errors);
      $finish;
    end
  end

endmodule
