// hawaiite-fex: four-channel pulse processing and timing histogram core
module hawaiite_fex #(
  parameter int FIR_TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] adc_ch0_data,
  input  logic [13:0] adc_ch1_data,
  input  logic [13:0] adc_ch2_data,
  input  logic [13:0] adc_ch3_data,
  output logic [63:0] hit_data,
  output logic        hit_valid,
  input  logic        hit_ready,
  input  logic        rev_marker,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int COEFFICIENTS = (FIR_TAPS + 1) / 2;

  logic                          core_rst_n;
  logic                          ring_node_rst_n;

  // Configuration
  logic [3:0]                    channel_enable;
  logic                          sep_enable;
  logic                          hist_read_clear;
  logic                          two_pass;
  logic [11:0]                   kinv;
  logic [3:0]                    hist_shift;
  logic [3:0][3:0]               up_shift;
  logic [3:0][3:0]               down_shift;
  logic [3:0][9:0]               pz_a;
  logic [3:0][9:0]               pz_c;
  logic [3:0][12*COEFFICIENTS-1:0] fir_coeff;
  logic [3:0][14:0]              threshold;
  logic [3:0][7:0]               pileup_k;
  logic [3:0][7:0]               pileup_tol;

  // Timebase
  logic                          rev_start;
  logic [31:0]                   rev_count;
  logic                          rev_count_clear;

  // Channel outputs
  logic [3:0]                    channel_record_valid;
  logic [3:0][63:0]              channel_record;
  logic [3:0]                    event_valid;
  logic [3:0][8:0]               event_window_index;
  logic [3:0][15:0]              event_amplitude;
  logic [3:0][15:0]              event_first_amplitude;
  logic [3:0][8:0]               event_first_time;
  logic [3:0][19:0]              event_integral;
  logic [3:0][16:0]              event_base_time;
  logic [3:0][6:0]               event_marks;
  logic [3:0]                    hit_found;
  logic [3:0]                    hist_dropped;
  logic [3:0][13:0]              baseline_value;

  // Window reads
  logic [3:0]                    window_read_enable;
  logic [3:0][7:0]               window_read_address;
  logic [3:0][31:0]              window_read_data;

  // Separator records and template
  logic                          sep_record_valid;
  logic [63:0]                   sep_record;
  logic [3:0]                    event_dropped;
  logic                          sep_busy;
  logic                          template_cs0;
  logic                          template_we0;
  logic [7:0]                    template_address0;
  logic [31:0]                   template_write_data0;
  logic [31:0]                   template_read_data0;
  logic                          template_cs1;
  logic [7:0]                    template_address1;
  logic [31:0]                   template_read_data1;

  // Ring accesses
  logic [3:0]                    hist_request;
  logic [3:0]                    hist_write;
  logic [3:0][8:0]               hist_address;
  logic [3:0][31:0]              hist_write_data;
  logic [3:0]                    hist_done;
  logic [3:0][31:0]              hist_read_data;
  logic                          template_request;
  logic                          template_write;
  logic [7:0]                    template_address;
  logic [31:0]                   template_write_data;
  logic                          template_done;
  logic                          template_refused;
  logic [31:0]                   template_read_data;

  // Merge
  logic [3:0]                    record_dropped;
  logic                          merge_busy;

  // Handshake
  logic                          request;
  logic                          request_write;
  logic [15:0]                   request_address;
  logic [31:0]                   request_write_data;
  logic                          acknowledge;
  logic [1:0]                    response_outcome;
  logic [31:0]                   response_read_data;

  // Scan chains are stitched in the layout
  assign scan_out = 8'b0;

  // Resets
  fex_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  fex_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_node_rst_n)
  );

  // Channels
  fex_channel #(
    .FIR_TAPS (FIR_TAPS),
    .CHANNEL  (0)
  ) u_ch0 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .adc_data              (adc_ch0_data),
    .rev_start             (rev_start),
    .enable                (channel_enable[0]),
    .up_shift              (up_shift[0]),
    .down_shift            (down_shift[0]),
    .pz_a                  (pz_a[0]),
    .pz_c                  (pz_c[0]),
    .fir_coeff             (fir_coeff[0]),
    .threshold             (threshold[0]),
    .pileup_k              (pileup_k[0]),
    .pileup_tol            (pileup_tol[0]),
    .sep_enable            (sep_enable),
    .hist_shift            (hist_shift),
    .hist_read_clear       (hist_read_clear),
    .record_valid          (channel_record_valid[0]),
    .record                (channel_record[0]),
    .event_valid           (event_valid[0]),
    .event_window_index    (event_window_index[0]),
    .event_amplitude       (event_amplitude[0]),
    .event_first_amplitude (event_first_amplitude[0]),
    .event_first_time      (event_first_time[0]),
    .event_integral        (event_integral[0]),
    .event_base_time       (event_base_time[0]),
    .event_marks           (event_marks[0]),
    .window_read_enable    (window_read_enable[0]),
    .window_read_address   (window_read_address[0]),
    .window_read_data      (window_read_data[0]),
    .sep_record_valid      (sep_record_valid),
    .sep_record            (sep_record),
    .hist_request          (hist_request[0]),
    .hist_write            (hist_write[0]),
    .hist_address          (hist_address[0]),
    .hist_write_data       (hist_write_data[0]),
    .hist_done             (hist_done[0]),
    .hist_read_data        (hist_read_data[0]),
    .hit_found             (hit_found[0]),
    .hist_dropped          (hist_dropped[0]),
    .baseline_value        (baseline_value[0])
  );

  fex_channel #(
    .FIR_TAPS (FIR_TAPS),
    .CHANNEL  (1)
  ) u_ch1 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .adc_data              (adc_ch1_data),
    .rev_start             (rev_start),
    .enable                (channel_enable[1]),
    .up_shift              (up_shift[1]),
    .down_shift            (down_shift[1]),
    .pz_a                  (pz_a[1]),
    .pz_c                  (pz_c[1]),
    .fir_coeff             (fir_coeff[1]),
    .threshold             (threshold[1]),
    .pileup_k              (pileup_k[1]),
    .pileup_tol            (pileup_tol[1]),
    .sep_enable            (sep_enable),
    .hist_shift            (hist_shift),
    .hist_read_clear       (hist_read_clear),
    .record_valid          (channel_record_valid[1]),
    .record                (channel_record[1]),
    .event_valid           (event_valid[1]),
    .event_window_index    (event_window_index[1]),
    .event_amplitude       (event_amplitude[1]),
    .event_first_amplitude (event_first_amplitude[1]),
    .event_first_time      (event_first_time[1]),
    .event_integral        (event_integral[1]),
    .event_base_time       (event_base_time[1]),
    .event_marks           (event_marks[1]),
    .window_read_enable    (window_read_enable[1]),
    .window_read_address   (window_read_address[1]),
    .window_read_data      (window_read_data[1]),
    .sep_record_valid      (sep_record_valid),
    .sep_record            (sep_record),
    .hist_request          (hist_request[1]),
    .hist_write            (hist_write[1]),
    .hist_address          (hist_address[1]),
    .hist_write_data       (hist_write_data[1]),
    .hist_done             (hist_done[1]),
    .hist_read_data        (hist_read_data[1]),
    .hit_found             (hit_found[1]),
    .hist_dropped          (hist_dropped[1]),
    .baseline_value        (baseline_value[1])
  );

  fex_channel #(
    .FIR_TAPS (FIR_TAPS),
    .CHANNEL  (2)
  ) u_ch2 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .adc_data              (adc_ch2_data),
    .rev_start             (rev_start),
    .enable                (channel_enable[2]),
    .up_shift              (up_shift[2]),
    .down_shift            (down_shift[2]),
    .pz_a                  (pz_a[2]),
    .pz_c                  (pz_c[2]),
    .fir_coeff             (fir_coeff[2]),
    .threshold             (threshold[2]),
    .pileup_k              (pileup_k[2]),
    .pileup_tol            (pileup_tol[2]),
    .sep_enable            (sep_enable),
    .hist_shift            (hist_shift),
    .hist_read_clear       (hist_read_clear),
    .record_valid          (channel_record_valid[2]),
    .record                (channel_record[2]),
    .event_valid           (event_valid[2]),
    .event_window_index    (event_window_index[2]),
    .event_amplitude       (event_amplitude[2]),
    .event_first_amplitude (event_first_amplitude[2]),
    .event_first_time      (event_first_time[2]),
    .event_integral        (event_integral[2]),
    .event_base_time       (event_base_time[2]),
    .event_marks           (event_marks[2]),
    .window_read_enable    (window_read_enable[2]),
    .window_read_address   (window_read_address[2]),
    .window_read_data      (window_read_data[2]),
    .sep_record_valid      (sep_record_valid),
    .sep_record            (sep_record),
    .hist_request          (hist_request[2]),
    .hist_write            (hist_write[2]),
    .hist_address          (hist_address[2]),
    .hist_write_data       (hist_write_data[2]),
    .hist_done             (hist_done[2]),
    .hist_read_data        (hist_read_data[2]),
    .hit_found             (hit_found[2]),
    .hist_dropped          (hist_dropped[2]),
    .baseline_value        (baseline_value[2])
  );

  fex_channel #(
    .FIR_TAPS (FIR_TAPS),
    .CHANNEL  (3)
  ) u_ch3 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .adc_data              (adc_ch3_data),
    .rev_start             (rev_start),
    .enable                (channel_enable[3]),
    .up_shift              (up_shift[3]),
    .down_shift            (down_shift[3]),
    .pz_a                  (pz_a[3]),
    .pz_c                  (pz_c[3]),
    .fir_coeff             (fir_coeff[3]),
    .threshold             (threshold[3]),
    .pileup_k              (pileup_k[3]),
    .pileup_tol            (pileup_tol[3]),
    .sep_enable            (sep_enable),
    .hist_shift            (hist_shift),
    .hist_read_clear       (hist_read_clear),
    .record_valid          (channel_record_valid[3]),
    .record                (channel_record[3]),
    .event_valid           (event_valid[3]),
    .event_window_index    (event_window_index[3]),
    .event_amplitude       (event_amplitude[3]),
    .event_first_amplitude (event_first_amplitude[3]),
    .event_first_time      (event_first_time[3]),
    .event_integral        (event_integral[3]),
    .event_base_time       (event_base_time[3]),
    .event_marks           (event_marks[3]),
    .window_read_enable    (window_read_enable[3]),
    .window_read_address   (window_read_address[3]),
    .window_read_data      (window_read_data[3]),
    .sep_record_valid      (sep_record_valid),
    .sep_record            (sep_record),
    .hist_request          (hist_request[3]),
    .hist_write            (hist_write[3]),
    .hist_address          (hist_address[3]),
    .hist_write_data       (hist_write_data[3]),
    .hist_done             (hist_done[3]),
    .hist_read_data        (hist_read_data[3]),
    .hit_found             (hit_found[3]),
    .hist_dropped          (hist_dropped[3]),
    .baseline_value        (baseline_value[3])
  );

  // Separator and its template
  fex_separator u_separator (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .enable                (sep_enable),
    .two_pass              (two_pass),
    .kinv                  (kinv),
    .pileup_k              (pileup_k),
    .event_valid           (event_valid),
    .event_window_index    (event_window_index),
    .event_amplitude       (event_amplitude),
    .event_first_amplitude (event_first_amplitude),
    .event_first_time      (event_first_time),
    .event_integral        (event_integral),
    .event_base_time       (event_base_time),
    .event_marks           (event_marks),
    .window_read_enable    (window_read_enable),
    .window_read_address   (window_read_address),
    .window_read_data      (window_read_data),
    .template_cs0          (template_cs0),
    .template_we0          (template_we0),
    .template_address0     (template_address0),
    .template_write_data0  (template_write_data0),
    .template_read_data0   (template_read_data0),
    .template_cs1          (template_cs1),
    .template_address1     (template_address1),
    .template_read_data1   (template_read_data1),
    .template_request      (template_request),
    .template_write        (template_write),
    .template_address      (template_address),
    .template_write_data   (template_write_data),
    .template_done         (template_done),
    .template_refused      (template_refused),
    .template_read_data    (template_read_data),
    .record_valid          (sep_record_valid),
    .record                (sep_record),
    .event_dropped         (event_dropped),
    .busy                  (sep_busy)
  );

  fex_sram_256x32 u_template_ram (
    .clk         (clk),
    .test_mode   (test_mode),
    .cs0         (template_cs0),
    .we0         (template_we0),
    .address0    (template_address0),
    .write_data0 (template_write_data0),
    .read_data0  (template_read_data0),
    .cs1         (template_cs1),
    .address1    (template_address1),
    .read_data1  (template_read_data1)
  );

  // Hit stream
  fex_hit_merge u_hit_merge (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .channel_record_valid (channel_record_valid),
    .channel_record       (channel_record),
    .sep_record_valid     (sep_record_valid),
    .sep_record           (sep_record),
    .sep_dropped          (event_dropped),
    .hit_data             (hit_data),
    .hit_valid            (hit_valid),
    .hit_ready            (hit_ready),
    .record_dropped       (record_dropped),
    .busy                 (merge_busy)
  );

  // Registers and ring
  fex_regs #(
    .FIR_TAPS (FIR_TAPS)
  ) u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_write_data  (request_write_data),
    .acknowledge         (acknowledge),
    .response_outcome    (response_outcome),
    .response_read_data  (response_read_data),
    .channel_enable      (channel_enable),
    .sep_enable          (sep_enable),
    .hist_read_clear     (hist_read_clear),
    .two_pass            (two_pass),
    .kinv                (kinv),
    .hist_shift          (hist_shift),
    .up_shift            (up_shift),
    .down_shift          (down_shift),
    .pz_a                (pz_a),
    .pz_c                (pz_c),
    .fir_coeff           (fir_coeff),
    .threshold           (threshold),
    .pileup_k            (pileup_k),
    .pileup_tol          (pileup_tol),
    .hit_found           (hit_found),
    .hist_dropped        (hist_dropped),
    .event_dropped       (event_dropped),
    .record_dropped      (record_dropped),
    .baseline_value      (baseline_value),
    .sep_busy            (sep_busy),
    .merge_busy          (merge_busy),
    .rev_count           (rev_count),
    .rev_count_clear     (rev_count_clear),
    .hist_request        (hist_request),
    .hist_write          (hist_write),
    .hist_address        (hist_address),
    .hist_write_data     (hist_write_data),
    .hist_done           (hist_done),
    .hist_read_data      (hist_read_data),
    .template_request    (template_request),
    .template_write      (template_write),
    .template_address    (template_address),
    .template_write_data (template_write_data),
    .template_done       (template_done),
    .template_refused    (template_refused),
    .template_read_data  (template_read_data)
  );

  fex_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .rst_n              (ring_node_rst_n),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_outcome   (response_outcome),
    .response_read_data (response_read_data)
  );

  fex_timebase u_timebase (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rev_marker      (rev_marker),
    .rev_start       (rev_start),
    .rev_count       (rev_count),
    .rev_count_clear (rev_count_clear)
  );

endmodule
