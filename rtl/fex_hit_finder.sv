// Hit finder. A rising threshold crossing starts an event, and the amplitude, integral and first
// maximum are accumulated while its samples arrive. The last ten samples stay in a shift register,
// so after the event one search unit finds the crossings of A/2 and then A1/2, and two restoring
// dividers form the fractions of t and t1 while a serial Booth multiplier makes (K + KTOL) * A for
// the pile-up test. Meanwhile the pile-up integral takes the samples after s[8] for as long as
// they stay above the threshold. Everything ends eight cycles after the event's last sample, when
// the next event can need the same resources, and the record or event leaves then.

module fex_hit_finder #(
    parameter int CHANNEL = 0,
    parameter int SAMPLE_LATENCY = 7
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [15:0] filtered,
    input  logic [8:0]         window_index,
    input  logic               restart,
    input  logic               rev_start,
    input  logic [16:0]        rev_index,
    input  logic [14:0]        threshold,
    input  logic [7:0]         pileup_k,
    input  logic [7:0]         pileup_tol,
    input  logic               sep_enable,
    output logic signed [15:0] filtered_previous,
    output logic               hit_found,
    output logic               record_valid,
    output logic [63:0]        record,
    output logic               event_valid,
    output logic [8:0]         event_window_index,
    output logic [15:0]        event_amplitude,
    output logic [15:0]        event_first_amplitude,
    output logic [8:0]         event_first_time,
    output logic [19:0]        event_integral,
    output logic [16:0]        event_base_time,
    output logic [6:0]         event_marks
);

    // Time from the newest marker at or before the crossing: the index of the sample just before
    // it, counted from the last sample of the event that starts a revolution, or from s[0]
    function automatic logic [22:0] revolution_time(input logic [16:0] base_time, input logic [6:0] marks,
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

    // Revolution index of the sample in filtered_previous. It counts along with the samples and takes
    // the free-running count at the first sample after an enable, because the stopped front end
    // misses the cycles in between. The flags travel with the samples from the input register.
    logic [SAMPLE_LATENCY:0] restart_line;
    logic [SAMPLE_LATENCY:0] start_line;
    logic [16:0]             restart_index;
    logic [16:0]             previous_index;
    logic                    sample_restart;
    logic                    sample_start;

    assign sample_restart = restart_line[SAMPLE_LATENCY];
    assign sample_start = start_line[SAMPLE_LATENCY];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_line <= '0;
            start_line <= '0;
            previous_index <= '1;
        end else begin
            restart_line <= {restart_line[SAMPLE_LATENCY-1:0], restart};
            start_line <= {start_line[SAMPLE_LATENCY-1:0], rev_start};
            if (sample_start) begin
                previous_index <= '0;
            end else if (sample_restart) begin
                previous_index <= restart_index;
            end else if (previous_index != '1) begin
                previous_index <= previous_index + 17'd1;
            end
        end
    end

    // The index of the first sample after an enable, taken while it is captured
    always_ff @(posedge clk) begin
        if (restart) begin
            restart_index <= rev_index;
        end
    end

    // Sample history, s[8] down to s[0] of the last event, and which samples start a revolution
    logic signed [15:0] history [1:10];
    logic [8:1]         mark_history;

    assign filtered_previous = history[1];

    always_ff @(posedge clk) begin
        history[1] <= filtered;
        mark_history[1] <= sample_start;
        for (int i = 2; i <= 10; i++) begin
            history[i] <= history[i-1];
        end
        for (int i = 2; i <= 8; i++) begin
            mark_history[i] <= mark_history[i-1];
        end
    end

    // Arming and trigger
    logic [4:0] arm_count;
    logic       above;
    logic       above_previous;
    logic       collecting;
    logic [2:0] position;
    logic       armed;
    logic       start_hit;
    logic       complete;

    // Both samples are judged against the threshold of this cycle, so a write between them cannot
    // make a crossing that no single threshold makes
    assign above = filtered > $signed({1'b0, threshold});
    assign above_previous = filtered_previous > $signed({1'b0, threshold});
    assign armed = (arm_count == 5'd16) & ~sample_restart & ~collecting;
    assign start_hit = above & ~above_previous & armed;
    assign complete = collecting & (position == 3'd6);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_count <= '0;
            collecting <= 1'b0;
            position <= '0;
            hit_found <= 1'b0;
        end else begin
            if (restart) begin
                arm_count <= '0;
            end else if (sample_restart) begin
                arm_count <= 5'd1;
            end else if (arm_count != 5'd16) begin
                arm_count <= arm_count + 5'd1;
            end
            hit_found <= start_hit & ~restart;
            if (restart) begin
                collecting <= 1'b0;
            end else if (start_hit) begin
                collecting <= 1'b1;
                position <= '0;
            end else if (collecting) begin
                collecting <= ~complete;
                position <= position + 3'd1;
            end
        end
    end

    // Running amplitude, integral and first maximum
    logic signed [15:0] peak;
    logic signed [18:0] total;
    logic signed [15:0] first_peak;
    logic               first_peak_found;
    logic [16:0]        start_index;
    logic [8:0]         start_window;

    always_ff @(posedge clk) begin
        if (start_hit) begin
            peak <= filtered;
            total <= 19'(filtered);
            first_peak_found <= 1'b0;
            start_index <= previous_index;
            start_window <= window_index - 9'd1;
        end else if (collecting) begin
            if (filtered > peak) begin
                peak <= filtered;
            end
            total <= total + 19'(filtered);
            if (!first_peak_found && filtered_previous > filtered) begin
                first_peak_found <= 1'b1;
                first_peak <= filtered_previous;
            end
        end
    end

    // Step 1 follows the event's last sample and step 8 sends the result, one bit each
    logic [8:1] step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
        end else begin
            step <= restart ? '0 : {step[7:1], complete};
        end
    end

    // A is at least s[1], which is above the threshold, so it is never negative. I stays below 2^18.
    logic [17:0] integral;
    logic [17:0] integral_next;

    assign integral_next = total[18] ? 18'd0 : total[17:0];

    always_ff @(posedge clk) begin
        if (step[1]) begin
            event_amplitude <= peak;
            event_first_amplitude <= first_peak_found ? first_peak : peak;
            integral <= integral_next;
            event_base_time <= start_index;
            event_window_index <= start_window;
            for (int i = 1; i <= 7; i++) begin
                event_marks[i-1] <= mark_history[9-i];
            end
        end
    end

    // Pile-up integral, I and then s[9] to s[16] while the run above the threshold goes on. Each
    // tail sample is judged against the threshold of its own cycle, and a hit that starts closes
    // the tail, so that a threshold write cannot give one sample to two hits. The tail samples are
    // positive and I_P stays below 2^19. The sum is formed in every step and the tail test only
    // picks the result, so the comparators stay off the adder's inputs.
    logic        tail_open;
    logic        tail_take;
    logic [18:0] tail_sum;
    logic [18:0] pileup_integral;

    assign tail_take = tail_open & above & ~start_hit;
    assign tail_sum = (step[1] ? {1'b0, integral_next} : pileup_integral) + 19'(filtered);
    assign event_integral = {1'b0, pileup_integral};

    always_ff @(posedge clk) begin
        if (complete) begin
            tail_open <= above;
        end else if (step != '0) begin
            tail_open <= tail_take;
        end
    end

    always_ff @(posedge clk) begin
        if (step != '0 && tail_take) begin
            pileup_integral <= tail_sum;
        end else if (step[1]) begin
            pileup_integral <= {1'b0, integral_next};
        end
    end

    // Crossing search: A/2 in step 1, A1/2 in step 2
    logic signed [15:0] level;
    logic signed [15:0] point [9];
    logic [8:0]         below;
    logic [7:0]         crossing;
    logic [7:0]         first_crossing;
    logic signed [15:0] point_low;
    logic signed [15:0] point_high;
    logic [2:0]         crossing_sample;
    logic [15:0]        numerator;
    logic [15:0]        denominator;

    always_comb begin
        level = step[2] ? (event_first_amplitude >>> 1) : (peak >>> 1);
        for (int j = 0; j < 9; j++) begin
            point[j] = step[2] ? history[10-j] : history[9-j];
            below[j] = point[j] < level;
        end
        crossing = below[7:0] & ~below[8:1];
        first_crossing = crossing & (~crossing + 8'd1);

        point_low = '0;
        point_high = '0;
        crossing_sample = 3'd1;
        for (int j = 0; j < 8; j++) begin
            point_low = point_low | ({16{first_crossing[j]}} & point[j]);
            point_high = point_high | ({16{first_crossing[j]}} & point[j+1]);
            if (first_crossing[j]) begin
                crossing_sample = 3'(j);
            end
        end

        // Without a crossing the fraction comes out 0 and the time is 64
        if (crossing != '0) begin
            numerator = 16'(level - point_low);
            denominator = 16'(point_high - point_low);
        end else begin
            numerator = '0;
            denominator = '1;
        end
    end

    // Fractions of t (unit 0) and t1 (unit 1), six restoring steps each
    logic [15:0] remainder [2];
    logic [15:0] divisor [2];
    logic [4:0]  quotient [2];
    logic [2:0]  whole [2];
    logic [16:0] doubled [2];
    logic [17:0] trial [2];
    logic [1:0]  fits;

    always_comb begin
        for (int u = 0; u < 2; u++) begin
            doubled[u] = {remainder[u], 1'b0};
            trial[u] = {1'b0, doubled[u]} - {2'b0, divisor[u]};
            fits[u] = ~trial[u][17];
        end
    end

    always_ff @(posedge clk) begin
        for (int u = 0; u < 2; u++) begin
            if (step[u+1]) begin
                remainder[u] <= numerator;
                divisor[u] <= denominator;
                whole[u] <= crossing_sample;
            end else if (step[8:3] != '0) begin
                remainder[u] <= fits[u] ? trial[u][15:0] : doubled[u][15:0];
                quotient[u] <= {quotient[u][3:0], fits[u]};
            end
        end
    end

    // Pile-up product (K + KTOL) * A, Horner's rule over five Booth digits in steps 2 to 6
    logic [8:0]         multiplier;
    logic [10:0]        multiplier_extended;
    logic [2:0]         digit;
    logic               digit_one;
    logic               digit_two;
    logic               digit_negative;
    logic [24:0]        term;
    logic signed [24:0] product;
    logic signed [24:0] product_next;
    logic               piled_up;

    // Loaded once a hit, so that every Booth digit of one product comes from one value of CH_PILEUP
    always_ff @(posedge clk) begin
        if (step[1]) begin
            multiplier <= 9'(pileup_k) + 9'(pileup_tol);
        end
    end

    always_comb begin
        multiplier_extended = {1'b0, multiplier, 1'b0};
        digit = ({3{step[2]}} & multiplier_extended[10:8])
              | ({3{step[3]}} & multiplier_extended[8:6])
              | ({3{step[4]}} & multiplier_extended[6:4])
              | ({3{step[5]}} & multiplier_extended[4:2])
              | ({3{step[6]}} & multiplier_extended[2:0]);
        digit_one = digit[1] ^ digit[0];
        digit_two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
        digit_negative = digit[2] & ~(digit[1] & digit[0]);

        term = ({25{digit_one}} & 25'(event_amplitude)) | ({25{digit_two}} & {8'b0, event_amplitude, 1'b0});
        term = term ^ {25{digit_negative}};
        product_next = (step[2] ? 25'sd0 : (product <<< 2)) + $signed(term) + 25'(digit_negative);

        piled_up = $signed({3'b0, integral, 4'b0}) > product;
    end

    always_ff @(posedge clk) begin
        if (step[6:2] != '0) begin
            product <= product_next;
        end
    end

    // Result
    logic [22:0] time_value;
    logic [22:0] record_time;
    logic        record_piled_up;

    assign time_value = revolution_time(event_base_time, event_marks, {whole[0], quotient[0], fits[0]});

    always_ff @(posedge clk) begin
        if (step[8]) begin
            record_time <= time_value;
            record_piled_up <= piled_up;
            event_first_time <= {whole[1], quotient[1], fits[1]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
            event_valid <= 1'b0;
        end else begin
            record_valid <= step[8] & ~restart & ~(piled_up & sep_enable);
            event_valid <= step[8] & ~restart & piled_up & sep_enable;
        end
    end

    // A single keeps I, and a pile-up that leaves as a record carries I_P as the event would
    logic [19:0] record_integral;

    assign record_integral = record_piled_up ? event_integral : {2'b0, integral};
    assign record = {2'(CHANNEL), {2{record_piled_up}}, 1'b0, event_amplitude, record_integral, record_time};

endmodule
