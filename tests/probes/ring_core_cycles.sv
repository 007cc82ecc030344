// Core cycles of each ring access in the register bank, bound into fex_regs beside the bench

module ring_core_cycles (
  input logic clk,
  input logic request_sync,
  input logic acknowledge
);

  int cycle = 0;
  int answer_start = -1;
  int release_start = -1;
  int answer_cycles[int];
  int release_cycles[int];

  always @(posedge clk) begin
    cycle++;
    if (request_sync && !acknowledge && answer_start < 0) begin
      answer_start = cycle;
    end
    if (acknowledge && answer_start >= 0) begin
      answer_cycles[cycle - answer_start]++;
      answer_start = -1;
    end
    if (!request_sync && acknowledge && release_start < 0) begin
      release_start = cycle;
    end
    if (!acknowledge && release_start >= 0) begin
      release_cycles[cycle - release_start]++;
      release_start = -1;
    end
  end

  final begin
    foreach (answer_cycles[count]) begin
      $display("RING synchronized request to acknowledge: %0d cycles, %0d accesses", count, answer_cycles[count]);
    end
    foreach (release_cycles[count]) begin
      $display("RING request low to acknowledge low: %0d cycles after the synchronizer, %0d accesses", count,
               release_cycles[count]);
    end
  end

endmodule

bind fex_regs ring_core_cycles u_ring_core_cycles (
  .clk          (clk),
  .request_sync (request_sync),
  .acknowledge  (acknowledge)
);
