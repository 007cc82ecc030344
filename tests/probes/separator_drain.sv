// Core cycles of each drain of the separator's queue after SEP_EN falls, bound into fex_separator beside
// the bench: from the last event queued to SEP_EN's fall, from the fall to the first template access
// done, and from the last event to the last separated record

module separator_drain (
  input logic clk,
  input logic enable,
  input logic [3:0] event_valid,
  input logic template_done,
  input logic record_valid
);

  longint cycle = 0;
  longint last_event = -1;
  longint fall = -1;
  longint done = -1;
  longint last_record = -1;
  logic enable_before = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (enable && |event_valid) begin
      last_event = cycle;
    end
    if (!enable && enable_before) begin
      fall = cycle;
      done = -1;
    end
    if (!enable && fall >= 0 && done < 0 && template_done) begin
      done = cycle;
    end
    if (record_valid) begin
      last_record = cycle;
    end
    if (enable && !enable_before && fall >= 0 && last_event >= 0 && done >= 0) begin
      $display("DRAIN SEP_EN fell %0d cycles after the last event, a template access was done %0d cycles after the fall, the last record left %0d cycles after the last event",
               fall - last_event, done - fall, last_record - last_event);
      fall = -1;
    end
    enable_before <= enable;
  end

endmodule

bind fex_separator separator_drain u_separator_drain (
  .clk           (clk),
  .enable        (enable),
  .event_valid   (event_valid),
  .template_done (template_done),
  .record_valid  (record_valid)
);
