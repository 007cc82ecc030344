// Pile-up separator shared by the four channels
//
// Events wait in a 16-entry queue and then move through five stages that all advance together once
// every eight cycles, so each stage takes one event per frame. The first stage reads the event's nine
// samples from its channel's window and the template on port 0 and forms the first pulse's products,
// the second times the later pulse on the residual, the third and fourth repeat this for the second
// pass on template port 1, and the last computes the integrals and sends the two records. The two
// passes share two multipliers, each using them in its own half of the frame.

module fex_separator (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             enable,
    input  logic             two_pass,
    input  logic [11:0]      kinv,
    input  logic [3:0][7:0]  pileup_k,
    input  logic [3:0]       event_valid,
    input  logic [3:0][8:0]  event_window_index,
    input  logic [3:0][15:0] event_amplitude,
    input  logic [3:0][15:0] event_first_amplitude,
    input  logic [3:0][8:0]  event_first_time,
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

    typedef struct packed {
        logic [1:0]  channel;
        logic [8:0]  window_index;
        logic [15:0] first_amplitude;
        logic [8:0]  first_time;
        logic [19:0] integral;
        logic [16:0] base_time;
        logic [6:0]  marks;
    } queued_event_t;

    // Functions

    // Booth radix-4 partial products of amplitude (unsigned) times point (signed), reduced to a
    // sum and a carry word. Each row's sign extension is replaced by its inverted sign bit, and the
    // constant 0x5556_0000 (minus the sum of 2^(17 + 2j) over the eight rows) goes into a ninth row
    // together with the negation bits.
    function automatic logic [63:0] multiply_compress(input logic [15:0] amplitude, input logic [15:0] point);
        logic [16:0]      recode;
        logic [8:0][31:0] rows;
        logic [31:0]      sum0, carry0, sum1, carry1, sum2, carry2;
        logic [31:0]      sum3, carry3, sum4, carry4, sum5, carry5, sum6, carry6;
        logic             one;
        logic             two;
        logic             negative;
        logic [16:0]      magnitude;
        logic [17:0]      value;
        recode  = {point, 1'b0};
        rows[8] = 32'h5556_0000;
        for (int j = 0; j < 8; j++) begin
            one       = recode[2*j+1] ^ recode[2*j];
            two       = (recode[2*j+2] & ~recode[2*j+1] & ~recode[2*j]) | (~recode[2*j+2] & recode[2*j+1] & recode[2*j]);
            negative  = recode[2*j+2];
            magnitude = one ? {1'b0, amplitude} : (two ? {amplitude, 1'b0} : 17'd0);
            value     = negative ? ~{1'b0, magnitude} : {1'b0, magnitude};
            rows[j]   = {14'd0, ~value[17], value[16:0]} << (2 * j);
            rows[8][2*j] = negative;
        end
        {sum0, carry0} = carry_save(rows[0], rows[1], rows[2]);
        {sum1, carry1} = carry_save(rows[3], rows[4], rows[5]);
        {sum2, carry2} = carry_save(rows[6], rows[7], rows[8]);
        {sum3, carry3} = carry_save(sum0, carry0, sum1);
        {sum4, carry4} = carry_save(carry1, sum2, carry2);
        {sum5, carry5} = carry_save(sum3, carry3, sum4);
        {sum6, carry6} = carry_save(sum5, carry5, carry4);
        return {sum6, carry6};
    endfunction

    function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
        logic [31:0] majority;
        majority = (a & b) | (a & c) | (b & c);
        return {a ^ b ^ c, majority[30:0], 1'b0};
    endfunction

    // Slot i of an event gets template point 64 (i + 1 - ceiling) + phase, if that point exists.
    function automatic logic [8:0] slot_mask(input logic [3:0] ceiling);
        logic [8:0] mask;
        for (int i = 0; i < 9; i++) begin
            mask[i] = (i + 1 >= int'(ceiling)) && (i <= int'(ceiling) + 6);
        end
        return mask;
    endfunction

    function automatic logic [3:0] time_ceiling(input logic [8:0] crossing);
        return {1'b0, crossing[8:6]} + {3'd0, crossing[5:0] != 6'd0};
    endfunction

    function automatic logic [8:0][18:0] subtract_pulse(input logic [8:0][18:0] values,
                                                        input logic [8:0][17:0] slots,
                                                        input logic [8:0] mask);
        logic [8:0][18:0] difference;
        for (int i = 0; i < 9; i++) begin
            difference[i] = values[i] - (mask[i] ? {slots[i][17], slots[i]} : 19'd0);
        end
        return difference;
    endfunction

    function automatic logic [8:0][18:0] widen(input logic [8:0][15:0] samples);
        logic [8:0][18:0] values;
        for (int i = 0; i < 9; i++) begin
            values[i] = {{3{samples[i][15]}}, samples[i]};
        end
        return values;
    endfunction

    function automatic logic [15:0] limit_amplitude(input logic [20:0] value);
        if (value[20]) begin
            return 16'd0;
        end else if (value[19:16] != 4'd0) begin
            return 16'hFFFF;
        end
        return value[15:0];
    endfunction

    // First j with values[j] < level <= values[j+1], with a found flag above it
    function automatic logic [3:0] first_crossing(input logic [8:0][18:0] values, input logic [14:0] level);
        logic [8:0] below;
        logic [3:0] result;
        for (int i = 0; i < 9; i++) begin
            below[i] = $signed(values[i]) < $signed({4'd0, level});
        end
        result = 4'd0;
        for (int j = 7; j >= 0; j--) begin
            if (below[j] && !below[j+1]) begin
                result = {1'b1, 3'(j)};
            end
        end
        return result;
    endfunction

    // One radix-4 step of the restoring division, returning the digit above the new remainder
    function automatic logic [20:0] divide_step(input logic [18:0] remainder, input logic [18:0] divisor,
                                                input logic [20:0] divisor3);
        logic [20:0] scaled;
        logic [21:0] minus1;
        logic [21:0] minus2;
        logic [21:0] minus3;
        scaled = {remainder, 2'b00};
        minus1 = {1'b0, scaled} - {3'd0, divisor};
        minus2 = {1'b0, scaled} - {2'd0, divisor, 1'b0};
        minus3 = {1'b0, scaled} - {1'b0, divisor3};
        if (!minus3[21]) begin
            return {2'd3, minus3[18:0]};
        end else if (!minus2[21]) begin
            return {2'd2, minus2[18:0]};
        end else if (!minus1[21]) begin
            return {2'd1, minus1[18:0]};
        end
        return {2'd0, scaled[18:0]};
    endfunction

    function automatic logic [18:0] largest_of_three(input logic [18:0] a, input logic [18:0] b, input logic [18:0] c);
        logic a_over_b;
        logic a_over_c;
        logic b_over_c;
        a_over_b = $signed(a) >= $signed(b);
        a_over_c = $signed(a) >= $signed(c);
        b_over_c = $signed(b) >= $signed(c);
        if (a_over_b && a_over_c) begin
            return a;
        end else if (!a_over_b && b_over_c) begin
            return b;
        end
        return c;
    endfunction

    function automatic logic [31:0] radix4_multiple(input logic [1:0] digit, input logic [21:0] single,
                                                    input logic [21:0] triple);
        case (digit)
            2'd1:    return {10'd0, single};
            2'd2:    return {9'd0, single, 1'b0};
            2'd3:    return {10'd0, triple};
            default: return 32'd0;
        endcase
    endfunction

    // Time from the newest marker at or before the crossing, as in the hit finder
    function automatic logic [22:0] record_time(input logic [16:0] base_time, input logic [6:0] marks,
                                                input logic [8:0] crossing);
        logic [2:0]  sample;
        logic        marked;
        logic [2:0]  newest;
        logic [17:0] counted;
        logic [16:0] index;
        sample = crossing[8:6];
        marked = 1'b0;
        newest = 3'd0;
        for (int i = 1; i <= 7; i++) begin
            if (marks[i-1] && 3'(i) <= sample) begin
                marked = 1'b1;
                newest = 3'(i);
            end
        end
        counted = {1'b0, base_time} + 18'(sample);
        if (marked) begin
            index = 17'(sample - newest);
        end else if (counted[17]) begin
            index = '1;
        end else begin
            index = counted[16:0];
        end
        return {index, crossing[5:0]};
    endfunction

    // Signals

    logic                  gated_clk;
    logic                  clock_enable;
    logic                  work;
    logic [2:0]            step;
    logic                  advance;

    queued_event_t         arrival [4];
    queued_event_t         queue_entry [16];
    queued_event_t         head;
    logic [3:0]            queue_write_pointer;
    logic [3:0]            queue_read_pointer;
    logic [4:0]            queue_count;
    logic [4:0]            queue_space;
    logic [1:0]            lower_valid [4];
    logic [3:0]            accept;
    logic [2:0]            accept_count;
    logic [3:0]            bank_write;
    logic [1:0]            bank_row [4];
    queued_event_t         bank_data [4];
    logic                  pop;

    logic                  ring_pending;
    logic                  ring_is_write;
    logic [7:0]            ring_address;
    logic [31:0]           ring_data;
    logic                  ring_grant;
    logic                  ring_read;
    logic                  ring_write;
    logic                  ring_capture;
    logic                  ring_refuse;

    logic [31:0]           template_word;
    logic [31:0]           template_word0;
    logic [31:0]           template_word1;
    logic                  word_from_port0;
    logic [15:0]           multiplier_amplitude;
    logic [31:0]           multiplier_sum_low;
    logic [31:0]           multiplier_carry_low;
    logic [31:0]           multiplier_sum_high;
    logic [31:0]           multiplier_carry_high;
    logic [31:0]           product_low;
    logic [31:0]           product_high;

    logic [7:0]            window_address;
    logic [31:0]           window_word;
    logic                  port0_taken;

    logic                  product1_valid;
    logic                  product1_two_pass;
    logic [1:0]            product1_channel;
    logic                  product1_odd;
    logic [15:0]           product1_amplitude;
    logic [8:0]            product1_time;
    logic [19:0]           product1_integral;
    logic [16:0]           product1_base;
    logic [6:0]            product1_marks;
    logic [3:0]            product1_ceiling;
    logic [8:0]            product1_mask;
    logic [11:0]           product1_kinv;
    logic [9:0][15:0]      sample;
    logic [5:0]            product1_slot_low;
    logic [5:0]            product1_slot_high;
    logic [8:0][17:0]      product1_slot;
    logic [21:0]           product1_triple;
    logic [31:0]           product1_scaled;
    logic [31:0]           product1_multiple;
    logic [19:0]           product1_units;
    logic [15:0]           product1_second_amplitude;

    logic                  timing1_valid;
    logic                  timing1_two_pass;
    logic [1:0]            timing1_channel;
    logic [15:0]           timing1_first_amplitude;
    logic [8:0]            timing1_first_time;
    logic [19:0]           timing1_integral;
    logic [16:0]           timing1_base;
    logic [6:0]            timing1_marks;
    logic [19:0]           timing1_units;
    logic [15:0]           timing1_second_amplitude;
    logic [8:0][15:0]      timing1_sample;
    logic [8:0][18:0]      timing1_residual;
    logic                  timing1_found;
    logic [2:0]            timing1_index;
    logic [18:0]           timing1_low;
    logic [18:0]           timing1_high;
    logic [19:0]           timing1_numerator;
    logic [19:0]           timing1_span;
    logic [18:0]           timing1_remainder;
    logic [18:0]           timing1_divisor;
    logic [20:0]           timing1_divisor3;
    logic [5:0]            timing1_quotient;
    logic [20:0]           timing1_step_result;
    logic [8:0]            timing1_second_time;

    logic                  product2_valid;
    logic                  product2_two_pass;
    logic [1:0]            product2_channel;
    logic [15:0]           product2_first_amplitude;
    logic [8:0]            product2_first_time;
    logic [19:0]           product2_integral;
    logic [16:0]           product2_base;
    logic [6:0]            product2_marks;
    logic [19:0]           product2_units;
    logic [15:0]           product2_second_amplitude;
    logic [8:0]            product2_second_time;
    logic [3:0]            product2_ceiling;
    logic [8:0][15:0]      product2_sample;
    logic                  second_products;
    logic [15:0]           second_amplitude;
    logic [3:0]            second_ceiling;
    logic [2:0]            second_pair;
    logic [5:0]            product2_slot_low;
    logic [5:0]            product2_slot_high;
    logic [8:0][17:0]      product2_slot;

    logic                  timing2_valid;
    logic                  timing2_two_pass;
    logic [1:0]            timing2_channel;
    logic [15:0]           timing2_first_amplitude;
    logic [8:0]            timing2_first_time;
    logic [19:0]           timing2_integral;
    logic [16:0]           timing2_base;
    logic [6:0]            timing2_marks;
    logic [19:0]           timing2_units;
    logic [15:0]           timing2_second_amplitude;
    logic [8:0]            timing2_second_time;
    logic [8:0]            timing2_mask;
    logic [8:0][18:0]      timing2_residual;
    logic [2:0][18:0]      timing2_partial;
    logic [18:0]           timing2_peak;
    logic                  timing2_found;
    logic [2:0]            timing2_index;
    logic [18:0]           timing2_low;
    logic [18:0]           timing2_high;
    logic [19:0]           timing2_numerator;
    logic [19:0]           timing2_span;
    logic [18:0]           timing2_remainder;
    logic [18:0]           timing2_divisor;
    logic [20:0]           timing2_divisor3;
    logic [5:0]            timing2_quotient;
    logic [20:0]           timing2_step_result;
    logic                  timing2_tail;

    logic                  emit_valid;
    logic [1:0]            emit_channel;
    logic [15:0]           emit_first_amplitude;
    logic [8:0]            emit_first_time;
    logic [15:0]           emit_second_amplitude;
    logic [8:0]            emit_second_time;
    logic [19:0]           emit_integral;
    logic [16:0]           emit_base;
    logic [6:0]            emit_marks;
    logic [17:0]           emit_triple;
    logic [23:0]           emit_product;
    logic [31:0]           emit_multiple;
    logic [7:0]            emit_k;
    logic [19:0]           emit_first_integral;

    // Clock gate
    assign work = (queue_count != 5'd0) | product1_valid | timing1_valid | product2_valid | timing2_valid
                | emit_valid;

    assign clock_enable = work | (|event_valid) | (step != 3'd7) | template_request | ring_pending | ring_read
                        | ring_write | ring_capture | template_done | record_valid | (|event_dropped) | ~rst_n;

    fex_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    assign busy = work;

    // Frame step
    // The step rests at 7 while nothing is queued or in flight, so a new event starts at the next edge.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 3'd7;
        end else if (work) begin
            step <= step + 3'd1;
        end else begin
            step <= 3'd7;
        end
    end

    assign advance = step == 3'd7;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            product1_valid <= 1'b0;
            timing1_valid  <= 1'b0;
            product2_valid <= 1'b0;
            timing2_valid  <= 1'b0;
            emit_valid     <= 1'b0;
        end else if (advance) begin
            product1_valid <= pop;
            timing1_valid  <= product1_valid;
            product2_valid <= timing1_valid;
            timing2_valid  <= product2_valid;
            emit_valid     <= timing2_valid;
        end
    end

    // Event queue
    // Entry e sits in bank e mod 4. The events of one cycle go to consecutive entries, so each bank
    // takes at most one of them, chosen by its rank among the valid channels.
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            arrival[c].channel         = 2'(c);
            arrival[c].window_index    = event_window_index[c];
            arrival[c].first_amplitude = event_first_amplitude[c];
            arrival[c].first_time      = event_first_time[c];
            arrival[c].integral        = event_integral[c];
            arrival[c].base_time       = event_base_time[c];
            arrival[c].marks           = event_marks[c];
        end
    end

    assign pop         = advance & (queue_count != 5'd0);
    assign queue_space = 5'd16 - queue_count + {4'd0, pop};

    always_comb begin
        accept_count = 3'd0;
        for (int c = 0; c < 4; c++) begin
            lower_valid[c] = 2'd0;
            for (int lower = 0; lower < c; lower++) begin
                lower_valid[c] = lower_valid[c] + {1'b0, event_valid[lower]};
            end
            accept[c]    = event_valid[c] & ({3'd0, lower_valid[c]} < queue_space);
            accept_count = accept_count + {2'd0, accept[c]};
        end
        for (int bank = 0; bank < 4; bank++) begin
            bank_write[bank] = 1'b0;
            bank_data[bank]  = '0;
            for (int c = 0; c < 4; c++) begin
                if (accept[c] && (queue_write_pointer[1:0] + lower_valid[c] == 2'(bank))) begin
                    bank_write[bank] = 1'b1;
                    bank_data[bank]  = bank_data[bank] | arrival[c];
                end
            end
            bank_row[bank] = (2'(bank) >= queue_write_pointer[1:0]) ? queue_write_pointer[3:2]
                                                                     : queue_write_pointer[3:2] + 2'd1;
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            if (bank_write[bank]) begin
                queue_entry[{bank_row[bank], 2'(bank)}] <= bank_data[bank];
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write_pointer <= 4'd0;
            queue_read_pointer  <= 4'd0;
            queue_count         <= 5'd0;
            event_dropped       <= 4'd0;
        end else begin
            queue_write_pointer <= queue_write_pointer + {1'b0, accept_count};
            queue_read_pointer  <= queue_read_pointer + {3'd0, pop};
            queue_count         <= queue_count + {2'd0, accept_count} - {4'd0, pop};
            event_dropped       <= event_valid & ~accept;
        end
    end

    assign head = queue_entry[queue_read_pointer];

    // Template ring access
    // Port 0 serves the ring in cycles that the first stage leaves free, and only while the
    // separator is disabled, which the refusal ensures for new accesses.
    assign ring_refuse = template_request & enable;
    assign port0_taken = pop | (product1_valid & (step <= 3'd2));
    assign ring_grant  = ring_pending & ~port0_taken;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_pending     <= 1'b0;
            ring_read        <= 1'b0;
            ring_write       <= 1'b0;
            ring_capture     <= 1'b0;
            template_done    <= 1'b0;
            template_refused <= 1'b0;
        end else begin
            if (template_request && !enable) begin
                ring_pending <= 1'b1;
            end else if (ring_grant) begin
                ring_pending <= 1'b0;
            end
            ring_read        <= ring_grant & ~ring_is_write;
            ring_write       <= ring_grant & ring_is_write;
            ring_capture     <= ring_read;
            template_done    <= ring_refuse | ring_capture | ring_write;
            template_refused <= ring_refuse;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (template_request && !enable) begin
            ring_is_write <= template_write;
            ring_address  <= template_address;
            ring_data     <= template_write_data;
        end else if (ring_capture) begin
            ring_data <= template_read_data0;
        end
    end

    assign template_write_data0 = ring_data;
    assign template_read_data   = ring_data;

    // Template port 0
    // A core reset clears the SRAM selects at a clock edge and leaves addresses and data alone, because
    // it must not change an SRAM pin between two edges.
    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            template_cs0 <= 1'b0;
            template_we0 <= 1'b0;
        end else begin
            template_cs0 <= port0_taken | ring_grant;
            template_we0 <= ring_grant & ring_is_write;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (pop) begin
            template_address0 <= {6'd0 - head.first_time[5:0], 2'b00};
        end else if (port0_taken) begin
            template_address0 <= template_address0 + 8'd1;
        end else if (ring_grant) begin
            template_address0 <= ring_address;
        end
    end

    // Window reads
    // Word j of the event is read at step j and arrives in the sample buffer at the end of step j+1.
    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            window_read_enable <= 4'd0;
        end else if (pop) begin
            window_read_enable <= 4'b0001 << head.channel;
        end else if (step == 3'd4) begin
            window_read_enable <= 4'd0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (pop) begin
            window_address <= head.window_index[8:1];
        end else if (product1_valid && step <= 3'd3) begin
            window_address <= window_address + 8'd1;
        end
    end

    assign window_read_address = {4{window_address}};
    assign window_word         = window_read_data[product1_channel];

    // First stage: samples and first pulse
    always_ff @(posedge gated_clk) begin
        if (pop) begin
            product1_two_pass  <= two_pass;
            product1_channel   <= head.channel;
            product1_odd       <= head.window_index[0];
            product1_amplitude <= head.first_amplitude;
            product1_time      <= head.first_time;
            product1_integral  <= head.integral;
            product1_base      <= head.base_time;
            product1_marks     <= head.marks;
            product1_ceiling   <= time_ceiling(head.first_time);
            product1_mask      <= slot_mask(time_ceiling(head.first_time));
        end
    end

    // An even window index enters words at samples 8 and 9, an odd one at 7 and 8, which leaves
    // s[0] in sample 0 after five words either way.
    always_ff @(posedge gated_clk) begin
        if (product1_valid && step >= 3'd1 && step <= 3'd5) begin
            for (int i = 0; i < 7; i++) begin
                sample[i] <= sample[i+2];
            end
            sample[7] <= product1_odd ? window_word[15:0] : sample[9];
            sample[8] <= product1_odd ? window_word[31:16] : window_word[15:0];
            sample[9] <= window_word[31:16];
        end
    end

    // Shared multipliers
    // The first pass multiplies in steps 2 to 5 and the second in steps 6 to 1 of the next frame, so
    // both passes use the same two multipliers, one for each point of a template word. The word and
    // the amplitude are registered in the step before they are used. Each port's word is captured
    // at its own pins, on opposite edges of the RAM, and the choice between them follows the capture.
    always_ff @(posedge gated_clk) begin
        template_word0 <= template_read_data0;
        template_word1 <= template_read_data1;
        word_from_port0 <= step >= 3'd1 && step <= 3'd4;
        multiplier_amplitude <= (step >= 3'd1 && step <= 3'd4) ? product1_amplitude : second_amplitude;
        {multiplier_sum_low, multiplier_carry_low}   <= multiply_compress(multiplier_amplitude, template_word[15:0]);
        {multiplier_sum_high, multiplier_carry_high} <= multiply_compress(multiplier_amplitude, template_word[31:16]);
    end

    assign template_word = word_from_port0 ? template_word0 : template_word1;

    assign product_low  = multiplier_sum_low + multiplier_carry_low;
    assign product_high = multiplier_sum_high + multiplier_carry_high;

    assign product1_slot_low  = {2'd0, step, 1'b0} + {2'd0, product1_ceiling} - 6'd7;
    assign product1_slot_high = product1_slot_low + 6'd1;

    always_ff @(posedge gated_clk) begin
        if (product1_valid && step >= 3'd3 && step <= 3'd6) begin
            for (int i = 0; i < 9; i++) begin
                if (product1_slot_low == 6'(i)) begin
                    product1_slot[i] <= product_low[31:14];
                end else if (product1_slot_high == 6'(i)) begin
                    product1_slot[i] <= product_high[31:14];
                end
            end
        end
    end

    // Integral in pulse units, one radix-4 digit of KINV a step from the top
    assign product1_multiple = radix4_multiple(product1_kinv[11:10], {2'd0, product1_integral}, product1_triple);

    always_ff @(posedge gated_clk) begin
        if (product1_valid) begin
            if (step == 3'd0) begin
                product1_triple <= {2'd0, product1_integral} + {1'b0, product1_integral, 1'b0};
                product1_scaled <= 32'd0;
                product1_kinv   <= kinv;
            end else if (step <= 3'd6) begin
                product1_scaled <= {product1_scaled[29:0], 2'b00} + product1_multiple;
                product1_kinv   <= {product1_kinv[9:0], 2'b00};
            end
        end
    end

    assign product1_units            = product1_scaled[31:12];
    assign product1_second_amplitude = limit_amplitude({1'b0, product1_units} - {5'd0, product1_amplitude});

    // Second stage: time of the later pulse on the first residual
    always_ff @(posedge gated_clk) begin
        if (advance && product1_valid) begin
            timing1_two_pass         <= product1_two_pass;
            timing1_channel          <= product1_channel;
            timing1_first_amplitude  <= product1_amplitude;
            timing1_first_time       <= product1_time;
            timing1_integral         <= product1_integral;
            timing1_base             <= product1_base;
            timing1_marks            <= product1_marks;
            timing1_units            <= product1_units;
            timing1_second_amplitude <= product1_second_amplitude;
            timing1_sample           <= sample[8:0];
            timing1_residual         <= subtract_pulse(widen(sample[8:0]), product1_slot, product1_mask);
        end
    end

    assign timing1_low         = timing1_residual[timing1_index];
    assign timing1_high        = timing1_residual[{1'b0, timing1_index} + 4'd1];
    assign timing1_numerator   = {5'd0, timing1_second_amplitude[15:1]} - {timing1_low[18], timing1_low};
    assign timing1_span        = {timing1_high[18], timing1_high} - {timing1_low[18], timing1_low};
    assign timing1_step_result = divide_step(timing1_remainder, timing1_divisor, timing1_divisor3);

    always_ff @(posedge gated_clk) begin
        if (timing1_valid) begin
            case (step)
                3'd0: begin
                    {timing1_found, timing1_index} <= first_crossing(timing1_residual, timing1_second_amplitude[15:1]);
                end
                3'd1: begin
                    timing1_remainder <= timing1_numerator[18:0];
                    timing1_divisor   <= timing1_span[18:0];
                end
                3'd2: begin
                    timing1_divisor3 <= {2'd0, timing1_divisor} + {1'b0, timing1_divisor, 1'b0};
                end
                3'd3, 3'd4, 3'd5: begin
                    timing1_remainder <= timing1_step_result[18:0];
                    timing1_quotient  <= {timing1_quotient[3:0], timing1_step_result[20:19]};
                end
                default: begin
                end
            endcase
        end
    end

    assign timing1_second_time = timing1_found ? {timing1_index, timing1_quotient} : timing1_first_time;

    // Third stage: second pulse products on template port 1
    always_ff @(posedge gated_clk) begin
        if (advance && timing1_valid) begin
            product2_two_pass         <= timing1_two_pass;
            product2_channel          <= timing1_channel;
            product2_first_amplitude  <= timing1_first_amplitude;
            product2_first_time       <= timing1_first_time;
            product2_integral         <= timing1_integral;
            product2_base             <= timing1_base;
            product2_marks            <= timing1_marks;
            product2_units            <= timing1_units;
            product2_second_amplitude <= timing1_second_amplitude;
            product2_second_time      <= timing1_second_time;
            product2_ceiling          <= time_ceiling(timing1_second_time);
            product2_sample           <= timing1_sample;
        end
    end

    // Port 1 is read in steps 4 to 7. The amplitude and slot positions of the event are kept from
    // step 3 on, because its last products come after the next event has entered this stage.
    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            template_cs1 <= 1'b0;
        end else begin
            template_cs1 <= product2_valid & product2_two_pass & (step >= 3'd3) & (step <= 3'd6);
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            second_products <= 1'b0;
        end else begin
            if (step == 3'd3) begin
                second_products <= product2_valid & product2_two_pass;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (step == 3'd3) begin
            template_address1 <= {6'd0 - product2_second_time[5:0], 2'b00};
            second_amplitude  <= product2_second_amplitude;
            second_ceiling    <= product2_ceiling;
        end else if (template_cs1) begin
            template_address1 <= template_address1 + 8'd1;
        end
    end

    assign second_pair        = step + 3'd1;
    assign product2_slot_low  = {2'd0, second_pair, 1'b0} + {2'd0, second_ceiling} - 6'd1;
    assign product2_slot_high = product2_slot_low + 6'd1;

    always_ff @(posedge gated_clk) begin
        if (second_products && (step == 3'd7 || step <= 3'd2)) begin
            for (int i = 0; i < 9; i++) begin
                if (product2_slot_low == 6'(i)) begin
                    product2_slot[i] <= product_low[31:14];
                end else if (product2_slot_high == 6'(i)) begin
                    product2_slot[i] <= product_high[31:14];
                end
            end
        end
    end

    // Fourth stage: peak and time of the earlier pulse on the second residual
    always_ff @(posedge gated_clk) begin
        if (advance && product2_valid) begin
            timing2_two_pass         <= product2_two_pass;
            timing2_channel          <= product2_channel;
            timing2_first_time       <= product2_first_time;
            timing2_integral         <= product2_integral;
            timing2_base             <= product2_base;
            timing2_marks            <= product2_marks;
            timing2_units            <= product2_units;
            timing2_second_time      <= product2_second_time;
            timing2_mask             <= slot_mask(product2_ceiling);
        end
    end

    // The residual starts as the samples and loses the second pulse once its products are complete.
    always_ff @(posedge gated_clk) begin
        if (advance && product2_valid) begin
            for (int i = 0; i < 9; i++) begin
                timing2_residual[i] <= {{3{product2_sample[i][15]}}, product2_sample[i]};
            end
        end else if (timing2_valid && timing2_two_pass && step == 3'd3) begin
            timing2_residual <= subtract_pulse(timing2_residual, product2_slot, timing2_mask);
        end
    end

    assign timing2_peak        = largest_of_three(timing2_partial[0], timing2_partial[1], timing2_partial[2]);
    assign timing2_low         = timing2_residual[timing2_index];
    assign timing2_high        = timing2_residual[{1'b0, timing2_index} + 4'd1];
    assign timing2_numerator   = {5'd0, timing2_first_amplitude[15:1]} - {timing2_low[18], timing2_low};
    assign timing2_span        = {timing2_high[18], timing2_high} - {timing2_low[18], timing2_low};
    assign timing2_step_result = divide_step(timing2_remainder, timing2_divisor, timing2_divisor3);

    // Without a second pass the amplitudes of the first pass go through unchanged.
    always_ff @(posedge gated_clk) begin
        if (advance && product2_valid) begin
            timing2_first_amplitude  <= product2_first_amplitude;
            timing2_second_amplitude <= product2_second_amplitude;
        end else if (timing2_valid && timing2_two_pass) begin
            case (step)
                3'd4: begin
                    for (int group = 0; group < 3; group++) begin
                        timing2_partial[group] <= largest_of_three(timing2_residual[3*group], timing2_residual[3*group+1],
                                                                   timing2_residual[3*group+2]);
                    end
                end
                3'd5: begin
                    timing2_first_amplitude <= limit_amplitude({{2{timing2_peak[18]}}, timing2_peak});
                end
                3'd6: begin
                    {timing2_found, timing2_index} <= first_crossing(timing2_residual, timing2_first_amplitude[15:1]);
                    timing2_second_amplitude <= limit_amplitude({1'b0, timing2_units} - {5'd0, timing2_first_amplitude});
                end
                default: begin
                end
            endcase
        end
    end

    // The division ends in the first steps of the next frame, while the next event reaches only the
    // residual and the peak.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            timing2_tail <= 1'b0;
        end else if (advance) begin
            timing2_tail <= timing2_valid & timing2_two_pass;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (timing2_valid && timing2_two_pass && step == 3'd7) begin
            timing2_remainder <= timing2_numerator[18:0];
            timing2_divisor   <= timing2_span[18:0];
        end else if (timing2_tail && step == 3'd0) begin
            timing2_divisor3 <= {2'd0, timing2_divisor} + {1'b0, timing2_divisor, 1'b0};
        end else if (timing2_tail && step >= 3'd1 && step <= 3'd3) begin
            timing2_remainder <= timing2_step_result[18:0];
            timing2_quotient  <= {timing2_quotient[3:0], timing2_step_result[20:19]};
        end
    end

    // Fifth stage: integrals and records
    always_ff @(posedge gated_clk) begin
        if (advance && timing2_valid) begin
            emit_channel          <= timing2_channel;
            emit_first_amplitude  <= timing2_first_amplitude;
            emit_first_time       <= timing2_first_time;
            emit_second_amplitude <= timing2_second_amplitude;
            emit_second_time      <= timing2_second_time;
            emit_integral         <= timing2_integral;
            emit_base             <= timing2_base;
            emit_marks            <= timing2_marks;
        end else if (timing2_tail && timing2_found && step == 3'd4) begin
            emit_first_time <= {timing2_index, timing2_quotient};
        end
    end

    // K of the channel, shifted up by one digit a step
    always_ff @(posedge gated_clk) begin
        if (advance && timing2_valid) begin
            emit_k <= pileup_k[timing2_channel];
        end else if (emit_valid && step >= 3'd1 && step <= 3'd4) begin
            emit_k <= {emit_k[5:0], 2'b00};
        end
    end

    assign emit_multiple = radix4_multiple(emit_k[7:6], {6'd0, emit_first_amplitude}, {4'd0, emit_triple});

    always_ff @(posedge gated_clk) begin
        if (emit_valid) begin
            if (step == 3'd0) begin
                emit_triple  <= {2'd0, emit_first_amplitude} + {1'b0, emit_first_amplitude, 1'b0};
                emit_product <= 24'd0;
            end else if (step <= 3'd4) begin
                emit_product <= {emit_product[21:0], 2'b00} + emit_multiple[23:0];
            end
        end
    end

    assign emit_first_integral = (emit_product[23:4] < emit_integral) ? emit_product[23:4] : emit_integral;

    always_ff @(posedge gated_clk) begin
        if (emit_valid && step == 3'd5) begin
            record <= {emit_channel, 2'd1, 1'b0, emit_first_amplitude, emit_first_integral,
                       record_time(emit_base, emit_marks, emit_first_time)};
        end else if (emit_valid && step == 3'd6) begin
            record <= {emit_channel, 2'd2, 1'b0, emit_second_amplitude, emit_integral - record[42:23],
                       record_time(emit_base, emit_marks, emit_second_time)};
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
        end else begin
            record_valid <= emit_valid & ((step == 3'd5) | (step == 3'd6));
        end
    end

endmodule
