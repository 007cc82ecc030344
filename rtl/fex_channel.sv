// One channel: front end on its own clock gate, window RAM and histogram. The revolution index
// and the enable history run on the free clock, because both must follow samples that the
// stopped front end never sees.

module fex_channel #(
    parameter int FIR_TAPS = 5,
    parameter int CHANNEL = 0
) (
    input  logic                                 clk,
    input  logic                                 rst_n,
    input  logic                                 scan_en,
    input  logic                                 test_mode,
    input  logic [13:0]                          adc_data,
    input  logic                                 rev_start,
    input  logic                                 enable,
    input  logic [3:0]                           up_shift,
    input  logic [3:0]                           down_shift,
    input  logic [9:0]                           pz_a,
    input  logic [9:0]                           pz_c,
    input  logic [12*((FIR_TAPS + 1) / 2) - 1:0] fir_coeff,
    input  logic [14:0]                          threshold,
    input  logic [7:0]                           pileup_k,
    input  logic [7:0]                           pileup_tol,
    input  logic                                 sep_enable,
    input  logic [3:0]                           hist_shift,
    input  logic                                 hist_read_clear,
    output logic                                 record_valid,
    output logic [63:0]                          record,
    output logic                                 event_valid,
    output logic [8:0]                           event_window_index,
    output logic [15:0]                          event_amplitude,
    output logic [15:0]                          event_first_amplitude,
    output logic [8:0]                           event_first_time,
    output logic [19:0]                          event_integral,
    output logic [16:0]                          event_base_time,
    output logic [6:0]                           event_marks,
    input  logic                                 window_read_enable,
    input  logic [7:0]                           window_read_address,
    output logic [31:0]                          window_read_data,
    input  logic                                 sep_record_valid,
    input  logic [63:0]                          sep_record,
    input  logic                                 hist_request,
    input  logic                                 hist_write,
    input  logic [8:0]                           hist_address,
    input  logic [31:0]                          hist_write_data,
    output logic                                 hist_done,
    output logic [31:0]                          hist_read_data,
    output logic                                 hit_found,
    output logic                                 hist_dropped,
    output logic [13:0]                          baseline_value
);

    // Input register to filtered sample, in gated cycles
    localparam int SAMPLE_LATENCY = 7;

    // Free-running side
    logic        enable_previous;
    logic        restart;
    logic [16:0] revolution_index;
    logic [16:0] revolution_index_next;

    always_comb begin
        if (rev_start) begin
            revolution_index_next = '0;
        end else if (revolution_index != '1) begin
            revolution_index_next = revolution_index + 17'd1;
        end else begin
            revolution_index_next = revolution_index;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_previous <= 1'b0;
            revolution_index <= '1;
        end else begin
            enable_previous <= enable;
            revolution_index <= revolution_index_next;
        end
    end

    // The first gated edge after an enable is the only one that follows a disabled cycle
    assign restart = enable & ~enable_previous;

    // Front end
    logic front_clk;

    // The gate opens while reset is low, so that every flop behind it takes the reset even when
    // the reset was already low at power-up and no reset edge occurs in simulation.
    fex_clock_gate u_front_gate (
        .clk       (clk),
        .enable    (enable | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (front_clk)
    );

    logic signed [14:0] difference;
    logic signed [17:0] corrected;
    logic signed [15:0] filtered;
    logic signed [15:0] filtered_previous;

    fex_baseline u_baseline (
        .clk            (front_clk),
        .rst_n          (rst_n),
        .sample         (adc_data),
        .up_shift       (up_shift),
        .down_shift     (down_shift),
        .difference     (difference),
        .baseline_value (baseline_value)
    );

    fex_polezero u_polezero (
        .clk           (front_clk),
        .rst_n         (rst_n),
        .coefficient_a (pz_a),
        .coefficient_c (pz_c),
        .difference    (difference),
        .corrected     (corrected)
    );

    fex_fir #(
        .FIR_TAPS (FIR_TAPS)
    ) u_fir (
        .clk          (front_clk),
        .coefficients (fir_coeff),
        .corrected    (corrected),
        .filtered     (filtered)
    );

    logic [8:0] window_index;
    logic       finder_hit;
    logic       finder_record_valid;
    logic       finder_event_valid;

    fex_hit_finder #(
        .CHANNEL        (CHANNEL),
        .SAMPLE_LATENCY (SAMPLE_LATENCY)
    ) u_hit_finder (
        .clk                   (front_clk),
        .rst_n                 (rst_n),
        .filtered              (filtered),
        .window_index          (window_index),
        .restart               (restart),
        .rev_start             (rev_start),
        .rev_index             (revolution_index_next),
        .threshold             (threshold),
        .pileup_k              (pileup_k),
        .pileup_tol            (pileup_tol),
        .sep_enable            (sep_enable),
        .filtered_previous     (filtered_previous),
        .hit_found             (finder_hit),
        .record_valid          (finder_record_valid),
        .record                (record),
        .event_valid           (finder_event_valid),
        .event_window_index    (event_window_index),
        .event_amplitude       (event_amplitude),
        .event_first_amplitude (event_first_amplitude),
        .event_first_time      (event_first_time),
        .event_integral        (event_integral),
        .event_base_time       (event_base_time),
        .event_marks           (event_marks)
    );

    logic        window_write;
    logic [7:0]  window_write_address;
    logic [31:0] window_write_data;

    fex_window_writer u_window_writer (
        .clk               (front_clk),
        .rst_n             (rst_n),
        .filtered          (filtered),
        .filtered_previous (filtered_previous),
        .window_index      (window_index),
        .ram_write         (window_write),
        .ram_address       (window_write_address),
        .ram_write_data    (window_write_data)
    );

    // Pulses from the front end last until its next edge, so they count only while it runs. In the
    // first cycle after an enable they still hold their values from before the disable.
    logic running;

    assign running = enable & enable_previous;
    assign hit_found = finder_hit & running;
    assign record_valid = finder_record_valid & running;
    assign event_valid = finder_event_valid & running;

    // Port 0 of the window RAM only writes and port 1 of the histogram RAM is not used. A window
    // write that is pending while the front end is stopped is masked, or it would repeat every cycle.
    logic [31:0] window_port0_data;
    logic [31:0] hist_port1_data;

    fex_sram_256x32 u_window_ram (
        .clk         (clk),
        .test_mode   (test_mode),
        .cs0         (window_write & enable),
        .we0         (1'b1),
        .address0    (window_write_address),
        .write_data0 (window_write_data),
        .read_data0  (window_port0_data),
        .cs1         (window_read_enable),
        .address1    (window_read_address),
        .read_data1  (window_read_data)
    );

    // Histogram
    logic        hist_ram_cs;
    logic        hist_ram_we;
    logic [8:0]  hist_ram_address;
    logic [31:0] hist_ram_write_data;
    logic [31:0] hist_ram_read_data;

    fex_histogram u_histogram (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .shift          (hist_shift),
        .read_clear     (hist_read_clear),
        .direct_valid   (record_valid),
        .direct_time    (record[22:0]),
        .sep_valid      (sep_record_valid && sep_record[63:62] == 2'(CHANNEL)),
        .sep_time       (sep_record[22:0]),
        .request        (hist_request),
        .write          (hist_write),
        .address        (hist_address),
        .write_data     (hist_write_data),
        .done           (hist_done),
        .read_data      (hist_read_data),
        .ram_cs         (hist_ram_cs),
        .ram_we         (hist_ram_we),
        .ram_address    (hist_ram_address),
        .ram_write_data (hist_ram_write_data),
        .ram_read_data  (hist_ram_read_data),
        .dropped        (hist_dropped)
    );

    fex_sram_512x32 u_hist_ram (
        .clk         (clk),
        .test_mode   (test_mode),
        .cs0         (hist_ram_cs),
        .we0         (hist_ram_we),
        .address0    (hist_ram_address),
        .write_data0 (hist_ram_write_data),
        .read_data0  (hist_ram_read_data),
        .cs1         (1'b0),
        .address1    (9'd0),
        .read_data1  (hist_port1_data)
    );

endmodule
