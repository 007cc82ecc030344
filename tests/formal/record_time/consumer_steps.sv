// Consumers of the hit finder's record and event, each seeing a second value of its field while other is high

// The second value replaces the field only while its valid is low, or with UNMASKED in every cycle
`ifdef UNMASKED
`define SEEN(valid) (other)
`else
`define SEEN(valid) (other && !(valid))
`endif

module histogram_step (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  shift,
    input  logic        read_clear,
    input  logic        other,
    input  logic        direct_valid,
    input  logic [22:0] direct_time,
    input  logic [22:0] direct_time_other,
    input  logic        sep_valid,
    input  logic [22:0] sep_time,
    input  logic        request,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [31:0] write_data,
    output logic        done,
    output logic [31:0] read_data,
    output logic        ram_cs,
    output logic        ram_we,
    output logic [8:0]  ram_address,
    output logic [31:0] ram_write_data,
    input  logic [31:0] ram_read_data,
    output logic        dropped
);

    logic [22:0] direct_time_seen;

    assign direct_time_seen = `SEEN(direct_valid) ? direct_time_other : direct_time;

    fex_histogram u_histogram (
        .*,
        .direct_time (direct_time_seen)
    );

endmodule

module merge_step (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             other,
    input  logic [3:0]       channel_record_valid,
    input  logic [3:0][63:0] channel_record,
    input  logic [3:0][63:0] channel_record_other,
    input  logic             sep_record_valid,
    input  logic [63:0]      sep_record,
    input  logic [3:0]       sep_dropped,
    output logic [63:0]      hit_data,
    output logic             hit_valid,
    input  logic             hit_ready,
    output logic [3:0]       record_dropped,
    output logic             busy
);

    logic [3:0][63:0] channel_record_seen;

    always_comb begin
        for (int channel = 0; channel < 4; channel++) begin
            channel_record_seen[channel] = `SEEN(channel_record_valid[channel]) ? channel_record_other[channel]
                                                                                : channel_record[channel];
        end
    end

    fex_hit_merge u_hit_merge (
        .*,
        .channel_record (channel_record_seen)
    );

endmodule

module separator_step (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             enable,
    input  logic             two_pass,
    input  logic [11:0]      kinv,
    input  logic [3:0][7:0]  pileup_k,
    input  logic             other,
    input  logic [3:0]       event_valid,
    input  logic [3:0][8:0]  event_window_index,
    input  logic [3:0][15:0] event_amplitude,
    input  logic [3:0][15:0] event_first_amplitude,
    input  logic [3:0][8:0]  event_first_time,
    input  logic [3:0][8:0]  event_first_time_other,
    input  logic [3:0][19:0] event_integral,
    input  logic [3:0][16:0] event_base_time,
    input  logic [3:0][6:0]  event_marks,
    output logic [3:0]       window_read_enable,
    output logic [3:0][7:0]  window_read_address,
    input  logic [3:0][31:0] window_read_data,
    output logic             template_cs0,
    output logic             template_we0,
    output logic [7:0]       template_address0,
    output logic [31:0]      template_write_data0,
    input  logic [31:0]      template_read_data0,
    output logic             template_cs1,
    output logic [7:0]       template_address1,
    input  logic [31:0]      template_read_data1,
    input  logic             template_request,
    input  logic             template_write,
    input  logic [7:0]       template_address,
    input  logic [31:0]      template_write_data,
    output logic             template_done,
    output logic             template_refused,
    output logic [31:0]      template_read_data,
    output logic             record_valid,
    output logic [63:0]      record,
    output logic [3:0]       event_dropped,
    output logic             busy
);

    logic [3:0][8:0] event_first_time_seen;

    always_comb begin
        for (int channel = 0; channel < 4; channel++) begin
            event_first_time_seen[channel] = `SEEN(event_valid[channel]) ? event_first_time_other[channel]
                                                                         : event_first_time[channel];
        end
    end

    fex_separator u_separator (
        .*,
        .event_first_time (event_first_time_seen)
    );

endmodule
