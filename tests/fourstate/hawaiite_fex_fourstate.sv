// Four-state check: no control output of hawaiite_fex is unknown once its resets have acted

// A derivative with a top module of its own names it here.
`ifndef BLOCK_TOP
`define BLOCK_TOP hawaiite_fex
`endif
`timescale 1ns/1ps
module hawaiite_fex_fourstate;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [13:0] adc_ch0_data = 14'd200;
  logic [13:0] adc_ch1_data = 14'd200;
  logic [13:0] adc_ch2_data = 14'd200;
  logic [13:0] adc_ch3_data = 14'd200;
  logic hit_ready = 1'b1;
  logic rev_marker = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic ring_in_frame = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [63:0] hit_data;
  wire hit_valid;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [7:0] scan_out;

  `BLOCK_TOP dut (.*);

  always #6.25 clk = ~clk;
  always #25 ring_clk = ~ring_clk;

  int checked = 0;
  int unknown = 0;

  // The negative case leaves the core reset low for a single edge only at power-up, so the check must
  // see unknown outputs there.
  initial begin
    automatic int reset_cycles = 40;
    if ($test$plusargs("short_reset")) begin
      reset_cycles = 0;
    end
    repeat (reset_cycles) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // Control outputs after both resets have been released and synchronized. In a stitched netlist each
  // scan_out follows the last flop of its chain, which may have no reset, so it is left out there.
  logic [7:0] scan_checked;

  initial begin
    scan_checked = $test$plusargs("stitched") ? 8'h00 : 8'hff;
    wait (rst_n && ring_rst_n);
    repeat (4) @(posedge ring_clk);
    repeat (400) begin
      @(negedge clk);
      checked++;
      if ($isunknown({hit_valid, ring_out_frame, ring_out_data, scan_out & scan_checked})) begin
        unknown++;
        if (unknown <= 5) begin
          $display("unknown control output at %0t: hit_valid %b ring_out_frame %b ring_out_data %b scan_out %b",
                   $time, hit_valid, ring_out_frame, ring_out_data, scan_out);
        end
      end
    end
    $display("%0d passed, %0d failed", checked - unknown, unknown);
    if (unknown != 0) begin
      $error("control outputs unknown in %0d of %0d cycles after reset", unknown, checked);
    end
    $finish;
  end

endmodule
