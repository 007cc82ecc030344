// Register bank, ring access engine and the core side of the ring handshake.
//
// The responder takes a request through its synchronizer, captures the held
// fields once and hands the access to the engine. The engine decodes the
// address, reads or writes a register, or passes the access on to a channel's
// histogram or to the separator's template port and waits for it. The
// responder is not reset by the core reset, so while the core is in reset, or
// when the reset interrupts an access, it answers CORE_IN_RESET.
module fex_regs #(
  parameter int FIR_TAPS = 5
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                request,
  input  logic                                request_write,
  input  logic [15:0]                         request_address,
  input  logic [31:0]                         request_write_data,
  output logic                                acknowledge,
  output logic [1:0]                          response_outcome,
  output logic [31:0]                         response_read_data,

  output logic [3:0]                          channel_enable,
  output logic                                sep_enable,
  output logic                                hist_read_clear,
  output logic                                two_pass,
  output logic [11:0]                         kinv,
  output logic [3:0]                          hist_shift,
  output logic [3:0][3:0]                     up_shift,
  output logic [3:0][3:0]                     down_shift,
  output logic [3:0][9:0]                     pz_a,
  output logic [3:0][9:0]                     pz_c,
  output logic [3:0][12*((FIR_TAPS+1)/2)-1:0] fir_coeff,
  output logic [3:0][14:0]                    threshold,
  output logic [3:0][7:0]                     pileup_k,
  output logic [3:0][7:0]                     pileup_tol,

  input  logic [3:0]                          hit_found,
  input  logic [3:0]                          hist_dropped,
  input  logic [3:0]                          event_dropped,
  input  logic [3:0]                          record_dropped,
  input  logic [3:0][13:0]                    baseline_value,
  input  logic                                sep_busy,
  input  logic                                merge_busy,
  input  logic [31:0]                         rev_count,
  output logic                                rev_count_clear,

  output logic [3:0]                          hist_request,
  output logic [3:0]                          hist_write,
  output logic [3:0][8:0]                     hist_address,
  output logic [3:0][31:0]                    hist_write_data,
  input  logic [3:0]                          hist_done,
  input  logic [3:0][31:0]                    hist_read_data,

  output logic                                template_request,
  output logic                                template_write,
  output logic [7:0]                          template_address,
  output logic [31:0]                         template_write_data,
  input  logic                                template_done,
  input  logic                                template_refused,
  input  logic [31:0]                         template_read_data
);

  localparam int COEFFICIENTS = (FIR_TAPS + 1) / 2;

  localparam logic [1:0] DONE = 2'd0;
  localparam logic [1:0] CORE_IN_RESET = 2'd1;
  localparam logic [1:0] NO_REGISTER = 2'd2;
  localparam logic [1:0] REFUSED = 2'd3;

  localparam logic [5:0] OFFSET_BASELINE = 6'h00;
  localparam logic [5:0] OFFSET_PZ_A = 6'h01;
  localparam logic [5:0] OFFSET_PZ_C = 6'h02;
  localparam logic [5:0] OFFSET_FIR = 6'h03;
  localparam logic [5:0] OFFSET_THRESHOLD = 6'h07;
  localparam logic [5:0] OFFSET_PILEUP = 6'h08;
  localparam logic [5:0] OFFSET_BASELINE_VALUE = 6'h09;
  localparam logic [5:0] OFFSET_HIT_COUNT = 6'h0A;
  localparam logic [5:0] OFFSET_DROP_COUNT = 6'h0B;
  localparam logic [5:0] OFFSET_HIST_DROP = 6'h0C;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_DECODE,
    ENGINE_HISTOGRAM,
    ENGINE_TEMPLATE
  } engine_state_t;

  logic                request_sync;
  logic                core_out_of_reset;
  logic                core_running;
  logic                pending;
  logic                start;
  logic                answer;
  logic                launch;
  logic                launched;
  logic                engine_idle;
  logic                captured_write;
  logic [15:0]         captured_address;
  logic [31:0]         captured_data;

  engine_state_t       engine_state;
  logic                engine_busy;
  logic                engine_done;
  logic [1:0]          engine_outcome;
  logic [31:0]         engine_data;
  logic                global_write;
  logic [3:0]          channel_write;

  logic                is_global;
  logic                is_channel;
  logic                is_histogram;
  logic                is_template;
  logic                global_mapped;
  logic                offset_mapped;
  logic                register_access;
  logic [1:0]          access_channel;
  logic [1:0]          histogram_channel;
  logic [2:0]          global_index;
  logic [5:0]          offset;
  logic [31:0]         global_read;
  logic [3:0][31:0]    channel_read;
  logic [31:0]         register_read;

  logic                global_clk;

  // Responder
  fex_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The responder sees the core reset only through a synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_out_of_reset <= 1'b0;
    end else begin
      core_out_of_reset <= 1'b1;
    end
  end

  fex_sync u_reset_state_sync (
    .clk      (clk),
    .data_in  (core_out_of_reset),
    .data_out (core_running)
  );

  // A request taken while the core is still in reset waits for the engine
  // if the core leaves reset first. An engine that is idle again after it was
  // launched, without finishing, was cleared by a core reset.
  assign engine_idle = engine_state == ENGINE_IDLE;
  assign start = request_sync & ~acknowledge & ~pending & ~engine_busy;
  assign launch = pending & request_sync & ~launched & engine_idle & core_running;
  assign answer = pending & request_sync & (engine_done | ~core_running | (launched & engine_idle));

  // These flops have no reset. With the request low they settle within
  // three cycles, and a withdrawn request (ring reset) is never answered.
  always_ff @(posedge clk) begin
    acknowledge <= acknowledge ? request_sync : answer;
    pending <= start | (pending & request_sync & ~answer);
    launched <= ~start & (launched | launch);

    if (start) begin
      captured_write <= request_write;
      captured_address <= request_address;
      captured_data <= request_write_data;
    end

    if (answer) begin
      response_outcome <= engine_done ? engine_outcome : CORE_IN_RESET;
      response_read_data <= engine_done ? engine_data : 32'd0;
    end
  end

  // Address decode
  assign global_index = captured_address[2:0];
  assign access_channel = captured_address[7:6];
  assign histogram_channel = captured_address[10:9];
  assign offset = captured_address[5:0];

  assign is_global = captured_address[15:3] == 13'd0;
  assign is_channel = captured_address[15:8] == 8'h01;
  assign is_histogram = captured_address[15:11] == 5'b00010;
  assign is_template = captured_address[15:8] == 8'h20;

  assign global_mapped = is_global & (global_index != 3'd7);

  always_comb begin
    offset_mapped = 1'b0;
    if (offset <= OFFSET_PZ_C) begin
      offset_mapped = 1'b1;
    end
    if (offset >= OFFSET_FIR && offset < OFFSET_FIR + 6'(COEFFICIENTS)) begin
      offset_mapped = 1'b1;
    end
    if (offset >= OFFSET_THRESHOLD && offset <= OFFSET_HIST_DROP) begin
      offset_mapped = 1'b1;
    end
  end

  assign register_access = global_mapped | (is_channel & offset_mapped);

  // Access engine
  assign engine_busy = (engine_state != ENGINE_IDLE) | global_write | (channel_write != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      global_write <= 1'b0;
      channel_write <= 4'd0;
      hist_request <= 4'd0;
      template_request <= 1'b0;
    end else begin
      global_write <= 1'b0;
      channel_write <= 4'd0;
      hist_request <= 4'd0;
      template_request <= 1'b0;
      case (engine_state)
        ENGINE_IDLE: begin
          if (launch) begin
            engine_state <= ENGINE_DECODE;
          end
        end
        ENGINE_DECODE: begin
          if (is_histogram) begin
            hist_request[histogram_channel] <= 1'b1;
            engine_state <= ENGINE_HISTOGRAM;
          end else if (is_template && !sep_enable) begin
            template_request <= 1'b1;
            engine_state <= ENGINE_TEMPLATE;
          end else begin
            global_write <= captured_write & global_mapped;
            channel_write[access_channel] <= captured_write & is_channel & offset_mapped;
            engine_state <= ENGINE_IDLE;
          end
        end
        ENGINE_HISTOGRAM: begin
          if (hist_done[histogram_channel]) begin
            engine_state <= ENGINE_IDLE;
          end
        end
        default: begin
          if (template_done) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    engine_done = 1'b0;
    engine_outcome = DONE;
    engine_data = 32'd0;
    case (engine_state)
      ENGINE_DECODE: begin
        engine_done = ~is_histogram & ~(is_template & ~sep_enable);
        if (register_access) begin
          engine_data = captured_write ? 32'd0 : register_read;
        end else if (is_template) begin
          engine_outcome = REFUSED;
        end else begin
          engine_outcome = NO_REGISTER;
        end
      end
      ENGINE_HISTOGRAM: begin
        engine_done = hist_done[histogram_channel];
        engine_data = captured_write ? 32'd0 : hist_read_data[histogram_channel];
      end
      ENGINE_TEMPLATE: begin
        engine_done = template_done;
        if (template_refused) begin
          engine_outcome = REFUSED;
        end else if (!captured_write) begin
          engine_data = template_read_data;
        end
      end
      default: begin
      end
    endcase
  end

  // Histogram and template ports
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      hist_write[channel] = captured_write;
      hist_address[channel] = captured_address[8:0];
      hist_write_data[channel] = captured_data;
    end
  end

  assign template_write = captured_write;
  assign template_address = captured_address[7:0];
  assign template_write_data = captured_data;

  // Global registers. Every gate in this unit also opens while the core is in
  // reset, so that its registers see the reset at a clock edge in simulation
  // even when the reset never falls after time zero.
  fex_clock_gate u_global_gate (
    .clk       (clk),
    .enable    (global_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (global_clk)
  );

  // The channel enables select port 0 of the window RAMs. Like every flop behind an SRAM pin, they are
  // cleared at a clock edge.
  always_ff @(posedge global_clk) begin
    if (!rst_n) begin
      channel_enable <= 4'd0;
    end else if (global_index == 3'd1) begin
      channel_enable <= captured_data[3:0];
    end
  end

  always_ff @(posedge global_clk or negedge rst_n) begin
    if (!rst_n) begin
      sep_enable <= 1'b0;
      hist_read_clear <= 1'b0;
      two_pass <= 1'b1;
      kinv <= 12'h400;
      hist_shift <= 4'd6;
    end else begin
      case (global_index)
        3'd1: begin
          sep_enable <= captured_data[4];
          hist_read_clear <= captured_data[5];
        end
        3'd2: begin
          two_pass <= captured_data[0];
        end
        3'd3: begin
          kinv <= captured_data[11:0];
        end
        3'd4: begin
          hist_shift <= captured_data[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign rev_count_clear = global_write & (global_index == 3'd5);

  always_comb begin
    case (global_index)
      3'd0: global_read = {16'h4658, 4'd0, 4'(FIR_TAPS), 8'h01};
      3'd1: global_read = {26'd0, hist_read_clear, sep_enable, channel_enable};
      3'd2: global_read = {31'd0, two_pass};
      3'd3: global_read = {20'd0, kinv};
      3'd4: global_read = {28'd0, hist_shift};
      3'd5: global_read = rev_count;
      3'd6: global_read = {30'd0, merge_busy, sep_busy};
      default: global_read = 32'd0;
    endcase
  end

  // Channel registers and counters
  for (genvar channel = 0; channel < 4; channel++) begin : gen_channel
    logic        config_clk;
    logic        counter_clk;
    logic        counter_enable;
    logic        clear_hit_count;
    logic        clear_drop_count;
    logic        clear_hist_drop;
    logic [15:0] drop_base;
    logic [15:0] hist_drop_base;
    logic [16:0] drop_sum;
    logic [16:0] hist_drop_sum;
    logic [3:0]  up_shift_value;
    logic [3:0]  down_shift_value;
    logic [9:0]  pz_a_value;
    logic [9:0]  pz_c_value;
    logic [12*COEFFICIENTS-1:0] fir_value;
    logic [14:0] threshold_value;
    logic [7:0]  pileup_k_value;
    logic [7:0]  pileup_tol_value;
    logic [31:0] hit_count;
    logic [15:0] drop_count;
    logic [15:0] hist_drop_count;

    fex_clock_gate u_config_gate (
      .clk       (clk),
      .enable    (channel_write[channel] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        up_shift_value <= 4'd8;
        down_shift_value <= 4'd2;
        pz_a_value <= 10'd0;
        pz_c_value <= 10'd0;
        fir_value <= {12'h400, {(12*(COEFFICIENTS-1)){1'b0}}};
        threshold_value <= 15'h7FFF;
        pileup_k_value <= 8'h40;
        pileup_tol_value <= 8'h08;
      end else begin
        if (offset == OFFSET_BASELINE) begin
          up_shift_value <= captured_data[3:0];
          down_shift_value <= captured_data[11:8];
        end
        if (offset == OFFSET_PZ_A) begin
          pz_a_value <= captured_data[9:0];
        end
        if (offset == OFFSET_PZ_C) begin
          pz_c_value <= captured_data[9:0];
        end
        for (int tap = 0; tap < COEFFICIENTS; tap++) begin
          if (offset == OFFSET_FIR + 6'(tap)) begin
            fir_value[12*tap +: 12] <= captured_data[11:0];
          end
        end
        if (offset == OFFSET_THRESHOLD) begin
          threshold_value <= captured_data[14:0];
        end
        if (offset == OFFSET_PILEUP) begin
          pileup_k_value <= captured_data[7:0];
          pileup_tol_value <= captured_data[15:8];
        end
      end
    end

    assign up_shift[channel] = up_shift_value;
    assign down_shift[channel] = down_shift_value;
    assign pz_a[channel] = pz_a_value;
    assign pz_c[channel] = pz_c_value;
    assign fir_coeff[channel] = fir_value;
    assign threshold[channel] = threshold_value;
    assign pileup_k[channel] = pileup_k_value;
    assign pileup_tol[channel] = pileup_tol_value;

    // A clear in the same cycle as an event keeps the event
    assign clear_hit_count = channel_write[channel] & (offset == OFFSET_HIT_COUNT);
    assign clear_drop_count = channel_write[channel] & (offset == OFFSET_DROP_COUNT);
    assign clear_hist_drop = channel_write[channel] & (offset == OFFSET_HIST_DROP);

    assign counter_enable = hit_found[channel] | hist_dropped[channel] | event_dropped[channel]
                          | record_dropped[channel] | clear_hit_count | clear_drop_count | clear_hist_drop
                          | ~rst_n;

    fex_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (counter_enable),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    assign drop_base = clear_drop_count ? 16'd0 : drop_count;
    assign hist_drop_base = clear_hist_drop ? 16'd0 : hist_drop_count;
    assign drop_sum = {1'b0, drop_base} + {15'd0, event_dropped[channel], record_dropped[channel]};
    assign hist_drop_sum = {1'b0, hist_drop_base} + {16'd0, hist_dropped[channel]};

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        hit_count <= 32'd0;
        drop_count <= 16'd0;
        hist_drop_count <= 16'd0;
      end else begin
        hit_count <= (clear_hit_count ? 32'd0 : hit_count) + {31'd0, hit_found[channel]};
        drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
        hist_drop_count <= hist_drop_sum[16] ? 16'hFFFF : hist_drop_sum[15:0];
      end
    end

    always_comb begin
      channel_read[channel] = 32'd0;
      case (offset)
        OFFSET_BASELINE: channel_read[channel] = {20'd0, down_shift_value, 4'd0, up_shift_value};
        OFFSET_PZ_A: channel_read[channel] = {22'd0, pz_a_value};
        OFFSET_PZ_C: channel_read[channel] = {22'd0, pz_c_value};
        OFFSET_THRESHOLD: channel_read[channel] = {17'd0, threshold_value};
        OFFSET_PILEUP: channel_read[channel] = {16'd0, pileup_tol_value, pileup_k_value};
        OFFSET_BASELINE_VALUE: channel_read[channel] = {18'd0, baseline_value[channel]};
        OFFSET_HIT_COUNT: channel_read[channel] = hit_count;
        OFFSET_DROP_COUNT: channel_read[channel] = {16'd0, drop_count};
        OFFSET_HIST_DROP: channel_read[channel] = {16'd0, hist_drop_count};
        default: begin
        end
      endcase
      for (int tap = 0; tap < COEFFICIENTS; tap++) begin
        if (offset == OFFSET_FIR + 6'(tap)) begin
          channel_read[channel] = {20'd0, fir_value[12*tap +: 12]};
        end
      end
    end
  end

  assign register_read = is_global ? global_read : channel_read[access_channel];

endmodule
