module demap_lane (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,

  input  logic              stall,
  input  logic              sample_valid,
  input  logic [31:0]       sample,
  input  logic [3:0][11:0]  prior,
  input  logic [3:0]        llr_shift,

  output logic              llr_valid,
  output logic [71:0]       llr,
  output logic              busy
);

  // energy above the minimum of one dimension, in units of 8: (amplitude^2 - 1) / 8
  function automatic logic [2:0] energy_step(input logic [1:0] code);
    case (code)
      2'b10:   energy_step = 3'd0;
      2'b11:   energy_step = 3'd1;
      2'b01:   energy_step = 3'd3;
      default: energy_step = 3'd6;
    endcase
  endfunction

  function automatic logic [15:0] minimum(input logic [15:0] first, input logic [15:0] second);
    minimum = (second < first) ? second : first;
  endfunction

  // smallest of four in one compare level, lowest index on ties
  function automatic logic [15:0] minimum4(input logic [3:0][15:0] value);
    logic        below_10;
    logic        below_20;
    logic        below_30;
    logic        below_21;
    logic        below_31;
    logic        below_32;
    logic [3:0]  pick;

    below_10 = value[1] < value[0];
    below_20 = value[2] < value[0];
    below_30 = value[3] < value[0];
    below_21 = value[2] < value[1];
    below_31 = value[3] < value[1];
    below_32 = value[3] < value[2];
    pick[0] = !below_10 & !below_20 & !below_30;
    pick[1] = below_10 & !below_21 & !below_31;
    pick[2] = below_20 & below_21 & !below_32;
    pick[3] = below_30 & below_31 & below_32;
    minimum4 = ({16{pick[0]}} & value[0]) | ({16{pick[1]}} & value[1]) | ({16{pick[2]}} & value[2])
             | ({16{pick[3]}} & value[3]);
  endfunction

  logic [7:1]  valid;
  logic [7:0]  load;
  logic        valid_clk;
  logic [7:0]  stage_clk;

  // the sample register follows the port in every running cycle, sample_valid marks a taken beat
  assign load[0] = !stall;
  assign load[7:1] = {valid[6:1], sample_valid} & {7{!stall}};

  // stage valids
  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (reset | !stall),
    .test_enable (test_enable),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset)
      valid <= 7'd0;
    else
      valid <= {valid[6:1], sample_valid};
  end

  for (genvar k = 0; k < 8; k++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[k])
    );
  end

  // stage 0: sample register
  logic [3:0][7:0]  sample_q;

  always_ff @(posedge stage_clk[0]) begin
    sample_q <= sample;
  end

  // stage 1: level pair and distances
  logic [3:0][6:0]  near_distance;
  logic [3:0][6:0]  second_distance;
  logic [3:0][2:0]  near_gray;
  logic [3:0][1:0]  second_code;
  logic [3:0][1:0]  flip;

  logic [3:0][6:0]  near_distance_q;
  logic [3:0][6:0]  second_distance_q;
  logic [3:0][2:0]  near_gray_q;
  logic [3:0][1:0]  second_code_q;
  logic [3:0][1:0]  flip_q;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      logic [7:0]  y;
      logic [2:0]  near;
      logic [2:0]  second;
      logic [1:0]  lower;
      logic        up;
      logic [7:0]  near_level;
      logic [7:0]  second_level;
      logic [8:0]  near_error;
      logic [8:0]  second_error;

      y = sample_q[d];

      if (y[7] & !y[6]) begin
        near = 3'd0;
        up = 1'b1;
      end
      else if (!y[7] & y[6]) begin
        near = 3'd7;
        up = 1'b0;
      end
      else begin
        near = {!y[6], y[5:4]};
        up = (near == 3'd0) | ((near != 3'd7) & y[3]);
      end

      second = up ? near + 3'd1 : near - 3'd1;
      lower = up ? near[1:0] : second[1:0];

      // level i sits at 16 i - 56
      near_level = {!near[2], !near[2], near[1:0], 4'b1000};
      second_level = {!second[2], !second[2], second[1:0], 4'b1000};
      near_error = {y[7], y} - {near_level[7], near_level};
      second_error = {y[7], y} - {second_level[7], second_level};

      near_distance[d] = near_error[8] ? 7'(-near_error) : near_error[6:0];
      second_distance[d] = second_error[8] ? 7'(-second_error) : second_error[6:0];

      near_gray[d] = near ^ (near >> 1);
      second_code[d] = second[1:0] ^ second[2:1];

      // adjacent gray codes differ in the bit given by the trailing ones of the lower level
      if (!lower[0])
        flip[d] = 2'd0;
      else if (!lower[1])
        flip[d] = 2'd1;
      else
        flip[d] = 2'd2;
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    near_distance_q <= near_distance;
    second_distance_q <= second_distance;
    near_gray_q <= near_gray;
    second_code_q <= second_code;
    flip_q <= flip;
  end

  // stage 2: squares, pair sums and candidate rings
  logic [3:0][1:0][12:0]  square;
  logic [3:0][13:0]       low_pair;
  logic [3:0][13:0]       high_pair;
  logic [15:0][1:0]       ring;

  logic [3:0][13:0]       low_pair_q;
  logic [3:0][13:0]       high_pair_q;
  logic [15:0][1:0]       ring_q;
  logic [3:0][2:0]        near_gray_2q;
  logic [3:0][1:0]        flip_2q;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      logic [12:0]  near_wide;
      logic [12:0]  second_wide;

      near_wide = {6'd0, near_distance_q[d]};
      second_wide = {6'd0, second_distance_q[d]};
      square[d][0] = near_wide * near_wide;
      square[d][1] = second_wide * second_wide;
    end

    for (int c = 0; c < 4; c++) begin
      low_pair[c] = {1'b0, square[0][c % 2]} + {1'b0, square[1][c / 2]};
      high_pair[c] = {1'b0, square[2][c % 2]} + {1'b0, square[3][c / 2]};
    end
  end

  // rings 1, 2 and 3 begin at positions 64, 128 and 192 of the 256 patterns sorted by energy and
  // code, which are energy 60 pattern 109, energy 84 pattern 87 and energy 108 pattern 113; in units
  // of 8 above 4 these energies are 7, 10 and 13, and a pattern's ring counts the starts it reaches
  always_comb begin
    logic [3:0][1:0][1:0]  code;
    logic [3:0][3:0]       low_energy;
    logic [3:0][3:0]       high_energy;

    for (int d = 0; d < 4; d++) begin
      code[d][0] = near_gray_q[d][1:0];
      code[d][1] = second_code_q[d];
    end

    for (int c = 0; c < 4; c++) begin
      low_energy[c] = {1'b0, energy_step(code[0][c % 2])} + {1'b0, energy_step(code[1][c / 2])};
      high_energy[c] = {1'b0, energy_step(code[2][c % 2])} + {1'b0, energy_step(code[3][c / 2])};
    end

    for (int c = 0; c < 16; c++) begin
      logic [4:0]  energy;
      logic [7:0]  pattern;
      logic        above_one;
      logic        above_two;
      logic        above_three;

      energy = {1'b0, low_energy[c % 4]} + {1'b0, high_energy[c / 4]};
      pattern = {code[3][(c / 8) % 2], code[2][(c / 4) % 2], code[1][(c / 2) % 2], code[0][c % 2]};

      above_one = (energy > 5'd7) | ((energy == 5'd7) & (pattern >= 8'd109));
      above_two = (energy > 5'd10) | ((energy == 5'd10) & (pattern >= 8'd87));
      above_three = (energy > 5'd13) | ((energy == 5'd13) & (pattern >= 8'd113));

      ring[c] = {1'b0, above_one} + {1'b0, above_two} + {1'b0, above_three};
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    low_pair_q <= low_pair;
    high_pair_q <= high_pair;
    ring_q <= ring;
    near_gray_2q <= near_gray_q;
    flip_2q <= flip_q;
  end

  // stage 3: candidate metrics with ring prior
  logic [15:0][15:0]  metric;
  logic [15:0][15:0]  metric_q;
  logic [3:0][2:0]    near_gray_3q;
  logic [3:0][1:0]    flip_3q;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      metric[c] = {2'b00, low_pair_q[c % 4]} + {2'b00, high_pair_q[c / 4]} + {4'b0000, prior[ring_q[c]]};
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    metric_q <= metric;
    near_gray_3q <= near_gray_2q;
    flip_3q <= flip_2q;
  end

  // stage 4: minima over two candidate levels, one level of comparisons
  logic [3:0][15:0]  over_low;
  logic [3:0][15:0]  over_zero_two;
  logic [3:0][15:0]  over_one_two;

  logic [3:0][15:0]  over_low_q;
  logic [3:0][15:0]  over_zero_two_q;
  logic [3:0][15:0]  over_one_two_q;
  logic [3:0][2:0]   near_gray_4q;
  logic [3:0][1:0]   flip_4q;

  // indexed by {c3, c2} over c1 c0, by {c3, c1} over c2 c0 and by {c3, c0} over c2 c1
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0] low;
      logic [3:0] zero_two;
      logic [3:0] one_two;

      low = 4 * i;
      zero_two = 8 * (i / 2) + 2 * (i % 2);
      one_two = 8 * (i / 2) + (i % 2);
      over_low[i] = minimum4({metric_q[low + 3], metric_q[low + 2], metric_q[low + 1], metric_q[low]});
      over_zero_two[i] = minimum4({metric_q[zero_two + 5], metric_q[zero_two + 4], metric_q[zero_two + 1],
                                   metric_q[zero_two]});
      over_one_two[i] = minimum4({metric_q[one_two + 6], metric_q[one_two + 4], metric_q[one_two + 2],
                                  metric_q[one_two]});
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    over_low_q <= over_low;
    over_zero_two_q <= over_zero_two;
    over_one_two_q <= over_one_two;
    near_gray_4q <= near_gray_3q;
    flip_4q <= flip_3q;
  end

  // stage 5: minimum per dimension and level choice
  logic [3:0][1:0][15:0]  best;
  logic [3:0][1:0][15:0]  best_q;
  logic [3:0][2:0]        near_gray_5q;
  logic [3:0][1:0]        flip_5q;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      best[3][v] = minimum(over_low_q[2 * v], over_low_q[2 * v + 1]);
      best[2][v] = minimum(over_low_q[v], over_low_q[v + 2]);
      best[1][v] = minimum(over_zero_two_q[v], over_zero_two_q[v + 2]);
      best[0][v] = minimum(over_one_two_q[v], over_one_two_q[v + 2]);
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    best_q <= best;
    near_gray_5q <= near_gray_4q;
    flip_5q <= flip_4q;
  end

  // stage 6: metric difference, ones minus zeros
  logic [3:0][16:0]  difference;
  logic [3:0][16:0]  difference_q;
  logic [3:0][2:0]   near_gray_6q;
  logic [3:0][1:0]   flip_6q;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      logic  near_bit;

      case (flip_5q[d])
        2'd0:    near_bit = near_gray_5q[d][0];
        2'd1:    near_bit = near_gray_5q[d][1];
        default: near_bit = near_gray_5q[d][2];
      endcase

      if (near_bit)
        difference[d] = {1'b0, best_q[d][0]} - {1'b0, best_q[d][1]};
      else
        difference[d] = {1'b0, best_q[d][1]} - {1'b0, best_q[d][0]};
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    difference_q <= difference;
    near_gray_6q <= near_gray_5q;
    flip_6q <= flip_5q;
  end

  // stage 7: shift and saturate to -31 and +31, shared bits at the limits
  logic [3:0][2:0][5:0]  value;
  logic [71:0]           llr_q;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      logic signed [16:0]  signed_difference;
      logic signed [16:0]  scaled;
      logic [5:0]          limited;

      signed_difference = difference_q[d];
      scaled = signed_difference >>> llr_shift;

      if (scaled > 17'sd31)
        limited = 6'd31;
      else if (scaled < -17'sd31)
        limited = 6'b100001;
      else
        limited = scaled[5:0];

      for (int j = 0; j < 3; j++) begin
        if (flip_6q[d] == 2'(j))
          value[d][j] = limited;
        else if (near_gray_6q[d][j])
          value[d][j] = 6'b100001;
        else
          value[d][j] = 6'd31;
      end
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    llr_q <= value;
  end

  assign llr_valid = valid[7];
  assign llr = llr_q;
  assign busy = sample_valid | (|valid);

endmodule
