`timescale 1ns/1ps

module rx_latency_tb;

  localparam int RESET_CYCLES = 4;
  localparam int BURST_BEATS = 32;
  localparam int DRAIN_CYCLES = 100;
  localparam int WATCHDOG_CYCLES = 2000;

  // idle cycles ahead of each lone beat, shorter and longer than the pipeline
  localparam int GAPS [10] = '{1, 2, 3, 5, 7, 8, 9, 10, 13, 21};

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic rst_n = 1'b0;
  logic [127:0] dsp_sample = '0;
  logic dsp_sample_valid = 1'b0;
  logic fec_llr_ready = 1'b1;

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
    .fec_tx_bits(48'h0),
    .fec_tx_first(1'b0),
    .fec_tx_valid(1'b0),
    .fec_tx_ready(fec_tx_ready),
    .fec_label(48'h0),
    .fec_label_first(1'b0),
    .fec_label_valid(1'b0),
    .fec_label_ready(fec_label_ready),
    .fec_rx_bits(fec_rx_bits),
    .fec_rx_first(fec_rx_first),
    .fec_rx_valid(fec_rx_valid),
    .fec_rx_ready(1'b1),
    .fec_llr(fec_llr),
    .fec_llr_valid(fec_llr_valid),
    .fec_llr_ready(fec_llr_ready),
    .dsp_sample(dsp_sample),
    .dsp_sample_valid(dsp_sample_valid),
    .dsp_sample_ready(dsp_sample_ready),
    .dsp_symbol(dsp_symbol),
    .dsp_symbol_valid(dsp_symbol_valid),
    .dsp_symbol_ready(1'b1),
    .pass_west_data(512'h0),
    .pass_west_valid(1'b0),
    .pass_east_data(pass_east_data),
    .pass_east_valid(pass_east_valid)
  );

  int cycle = 0;
  int latency = -1;
  int errors = 0;
  int sample_count = 0;
  int llr_count = 0;
  int latency_min = 0;
  int latency_max = 0;
  int sample_cycles [$];
  logic running = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    if (llr_count != sample_count)
      fail($sformatf("%0d sample beats in, %0d fec_llr beats out", sample_count, llr_count));
    if (errors == 0) begin
      $display("rx latency check: PASS (%0d sample beats, %0d fec_llr beats, each %0d cycles later)",
               sample_count, llr_count, latency);
      $finish;
    end
    if (llr_count > 0)
      $display("%0d sample beats in, %0d fec_llr beats out, latency %0d to %0d cycles, expected %0d",
               sample_count, llr_count, latency_min, latency_max, latency);
    $display("rx latency check: FAIL");
    $fatal(1, "%0d errors", errors);
  endtask

  // handshakes seen at the falling edge, counted at the rising edge that takes them
  logic sample_taken = 1'b0;
  logic llr_taken = 1'b0;

  always @(negedge clk) begin
    sample_taken = dsp_sample_valid && dsp_sample_ready === 1'b1;
    llr_taken = fec_llr_valid === 1'b1 && fec_llr_ready;
    if (running && $isunknown({dsp_sample_ready, fec_llr_valid}))
      fail($sformatf("dsp_sample_ready %b, fec_llr_valid %b", dsp_sample_ready, fec_llr_valid));
  end

  always @(posedge clk) begin
    int measured;
    cycle++;
    if (sample_taken) begin
      sample_cycles.push_back(cycle);
      sample_count++;
    end
    if (llr_taken) begin
      if (sample_cycles.size() == 0)
        fail($sformatf("fec_llr beat %0d without a sample beat", llr_count));
      else begin
        measured = cycle - sample_cycles.pop_front();
        if (llr_count == 0 || measured < latency_min) latency_min = measured;
        if (llr_count == 0 || measured > latency_max) latency_max = measured;
        if (measured != latency)
          fail($sformatf("fec_llr beat %0d: %0d cycles after its sample beat, expected %0d", llr_count, measured,
                         latency));
      end
      llr_count++;
    end
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no end after %0d cycles, dsp_sample_ready %b", WATCHDOG_CYCLES, dsp_sample_ready));
      finish_run();
    end
  end

  // back-to-back beats, each held until taken
  task automatic send_beats(int beats);
    @(posedge clk);
    #1;
    dsp_sample_valid = 1'b1;
    for (int beat = 0; beat < beats; beat++) begin
      dsp_sample = {$urandom(), $urandom(), $urandom(), $urandom()};
      do @(posedge clk); while (!sample_taken);
      #1;
    end
    dsp_sample_valid = 1'b0;
    dsp_sample = '0;
  endtask

  initial begin
    if (!$value$plusargs("rx_latency=%d", latency)) begin
      fail("no +rx_latency given");
      finish_run();
    end

    // reset
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    while (dsp_sample_ready !== 1'b1) begin
      @(posedge clk);
      #1;
    end
    running = 1'b1;

    // lone beats
    foreach (GAPS[i]) begin
      repeat (GAPS[i] - 1) @(posedge clk);
      send_beats(1);
    end

    // burst
    repeat (4) @(posedge clk);
    send_beats(BURST_BEATS);

    repeat (DRAIN_CYCLES) @(posedge clk);
    finish_run();
  end

endmodule
