`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_enable = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [47:0] fec_rx_bits;
  wire [287:0] fec_llr;
  wire [47:0] dsp_symbol;
  wire [511:0] pass_east_data;
  wire fec_tx_ready, fec_label_ready, fec_rx_first, fec_rx_valid, fec_llr_valid;
  wire dsp_sample_ready, dsp_symbol_valid, pass_east_valid;

  // functional inputs idle, every ready high
  smd_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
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
    .fec_llr_ready(1'b1),
    .dsp_sample(128'h0),
    .dsp_sample_valid(1'b0),
    .dsp_sample_ready(dsp_sample_ready),
    .dsp_symbol(dsp_symbol),
    .dsp_symbol_valid(dsp_symbol_valid),
    .dsp_symbol_ready(1'b1),
    .pass_west_data(512'h0),
    .pass_west_valid(1'b0),
    .pass_east_data(pass_east_data),
    .pass_east_valid(pass_east_valid)
  );

  // chain lengths and inversions from the netlist
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain])
          || length[chain] < 1) begin
        $error("no length or inversion for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // Each chain takes 0011 repeated, then a stream of its own so that crossed
  // or shortened chains show, then 1100 repeated; each part outlasts the longest chain.
  function automatic logic pattern_bit(int chain, int step, int part);
    logic [31:0] state;
    case (step / part)
      0: return step % 4 >= 2;
      1: begin
        state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101) ^ step;
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        state ^= state >> 11;
        return state[7];
      end
      default: return step % 4 < 2;
    endcase
  endfunction

  int errors = 0;
  int compared [CHAINS];

  // scan_out is sampled and scan_in driven at the falling edge
  initial begin
    int part;
    int steps;
    logic expected;
    #1;
    part = longest + MARGIN;
    steps = 3 * part;
    for (int chain = 0; chain < CHAINS; chain++) compared[chain] = 0;
    repeat (4) #5 clk = !clk;
    for (int step = 0; step < steps + longest; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= length[chain] && step - length[chain] < steps) begin
          expected = pattern_bit(chain, step - length[chain], part) ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20)
              $error("chain %0d shift %0d: scan_out %b, expected %b", chain, step, scan_out[chain], expected);
          end
          compared[chain]++;
        end
        scan_in[chain] = step < steps ? pattern_bit(chain, step, part) : 1'b0;
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0s, %0d bits compared", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting", compared[chain]);
    if (errors == 0) $display("scan shift check: PASS (%0d chains of %0d flops at most, %0d shifts)", CHAINS, longest,
                              steps + longest);
    else $error("scan shift check: FAIL, %0d mismatches", errors);
    $finish;
  end

endmodule

// The SRAMs are outside the chains, so their read data stays unknown here.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  assign rd_out = 'x;
endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  assign rd_out = 'x;
endmodule
