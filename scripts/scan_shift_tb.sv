// Scan shift through every chain of a netlist of hawaiite_fex, at the shift clock

// A derivative with a top module of its own names it here.
`ifndef BLOCK_TOP
`define BLOCK_TOP hawaiite_fex
`endif
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 16;
  localparam int WALKING_ONE_AT = 7;

  logic shift_clock = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire [63:0] hit_data;
  wire hit_valid;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

  // Both clocks run from the shift clock, as the tester drives them in shift mode.
  `BLOCK_TOP dut (
    .clk(shift_clock),
    .ring_clk(shift_clock),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .adc_ch0_data(14'd0),
    .adc_ch1_data(14'd0),
    .adc_ch2_data(14'd0),
    .adc_ch3_data(14'd0),
    .hit_ready(1'b0),
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .rev_marker(1'b0),
    .ring_in_data(8'd0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  always #25 shift_clock = ~shift_clock;

  int length [CHAINS];
  int span [CHAINS];
  int first_one [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];

  // Bit of the sequence shifted into a chain at a step: a walking one in zeros, then alternating bits,
  // each block the chain's length and a margin long, then zeros until the last bit has come out.
  function automatic logic sequence_bit(int chain, int step);
    if (step < span[chain]) begin
      return step == WALKING_ONE_AT;
    end
    if (step < 2 * span[chain]) begin
      return (step - span[chain]) % 2 == 0;
    end
    return 1'b0;
  endfunction

  initial begin
    automatic int steps = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      span[chain] = length[chain] + MARGIN;
      first_one[chain] = -1;
      steps = (3 * span[chain] > steps) ? 3 * span[chain] : steps;
    end

    // Each step reads scan_out on the falling edge and then drives scan_in, and the chains shift on the
    // rising edge. At step s a chain of n flops shows the bit driven at step s - n.
    for (int step = 0; step < steps; step++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int shown = step - length[chain];
        if (shown >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== sequence_bit(chain, shown)) begin
            wrong[chain]++;
            if (wrong[chain] <= 3) begin
              $display("chain %0d step %0d: scan_out %b, expected %b", chain, step, scan_out[chain],
                       sequence_bit(chain, shown));
            end
          end
        end
        if (scan_out[chain] === 1'b1 && first_one[chain] < 0 && step > WALKING_ONE_AT
            && step < span[chain] + length[chain]) begin
          first_one[chain] = step - WALKING_ONE_AT;
        end
        scan_in[chain] = sequence_bit(chain, step);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d measured %0d checked %0d wrong %0d", chain, length[chain],
               first_one[chain], checked[chain], wrong[chain]);
    end
    $finish;
  end

endmodule
