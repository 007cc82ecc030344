// Hit finder with its record-time group and a mutant copy of that group, side by side

module hit_finder_miter #(
    parameter int CHANNEL = 0
) (
    input logic               clk,
    input logic               rst_n,
    input logic signed [15:0] filtered,
    input logic [8:0]         window_index,
    input logic               restart,
    input logic               rev_start,
    input logic [16:0]        rev_index,
    input logic [14:0]        threshold,
    input logic [7:0]         pileup_k,
    input logic [7:0]         pileup_tol,
    input logic               sep_enable
);

    logic signed [15:0] filtered_previous;
    logic               hit_found;
    logic               arming;
    logic               record_valid;
    logic [63:0]        record;
    logic [63:0]        record_mutant;
    logic               event_valid;
    logic [8:0]         event_window_index;
    logic [15:0]        event_amplitude;
    logic [15:0]        event_first_amplitude;
    logic [8:0]         event_first_time;
    logic [8:0]         event_first_time_mutant;
    logic [19:0]        event_integral;
    logic [16:0]        event_base_time;
    logic [6:0]         event_marks;

    fex_hit_finder_pair #(
        .CHANNEL        (CHANNEL),
        .SAMPLE_LATENCY (7)
    ) u_pair (.*);

    // The chip is reset at power-up, so the first cycle is a reset cycle
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

`ifdef UNQUALIFIED
    // Both groups have loaded once, so a difference is the mutant's own
    logic recorded = 1'b0;

    always_ff @(posedge clk) begin
        if (record_valid) begin
            recorded <= 1'b1;
        end
    end
`endif

    // Consumers read the fields only with their valid
    always_comb begin
        if (record_valid) begin
            record_kept: assert (record_mutant == record);
        end
        if (event_valid) begin
            event_kept: assert (event_first_time_mutant == event_first_time);
        end
`ifdef UNQUALIFIED
        if (recorded) begin
            record_unqualified: assert (record_mutant == record);
        end
`endif
    end

endmodule
