// Histogram update and ring access for one channel
//
// Record times wait in a four-entry FIFO and are binned at its head. Each count is a read of its bin
// on port 0 and, in the next cycle, a write of the read data plus one, which is formed in the half
// cycle after the read data arrives. Ring accesses take the cycles in which no record waits, and a
// read that clears writes zero in the cycle right after its read, so no count slips in between.

module fex_histogram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  shift,
    input  logic        read_clear,
    input  logic        direct_valid,
    input  logic [22:0] direct_time,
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

    logic        gated_clk;
    logic        clock_enable;

    logic [22:0] fifo_time [4];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  fifo_count;
    logic [2:0]  fifo_space;
    logic        direct_accept;
    logic        sep_accept;
    logic [1:0]  drop_count;
    logic [1:0]  drops_owed;
    logic [2:0]  drop_total;

    logic [22:0] head_time;
    logic [22:0] head_shifted;
    logic [8:0]  head_bin;

    logic        hit_read;
    logic        hit_write;
    logic        clear_read;
    logic        ring_read;
    logic        ring_write;
    logic        capture;
    logic        ring_pending;
    logic        ring_is_write;
    logic [8:0]  ring_address;
    logic [31:0] hold_data;

    logic        pop;
    logic        ring_grant;
    logic        next_cs;
    logic        next_we;
    logic [8:0]  next_address;

    // Clock gate
    assign clock_enable = direct_valid | sep_valid | request | (fifo_count != 3'd0) | ram_cs | capture
                        | done | ring_pending | dropped | (drops_owed != 2'd0) | ~rst_n;

    fex_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Record FIFO
    assign fifo_space    = 3'd4 - fifo_count + {2'b00, pop};
    assign direct_accept = direct_valid & (fifo_space != 3'd0);
    assign sep_accept    = sep_valid & (fifo_space > {2'b00, direct_accept});

    always_ff @(posedge gated_clk) begin
        if (direct_accept) begin
            fifo_time[write_pointer] <= direct_time;
        end
        if (sep_accept) begin
            fifo_time[write_pointer + {1'b0, direct_accept}] <= sep_time;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            fifo_count    <= 3'd0;
        end else begin
            write_pointer <= write_pointer + {1'b0, direct_accept} + {1'b0, sep_accept};
            read_pointer  <= read_pointer + {1'b0, pop};
            fifo_count    <= fifo_count + {2'b00, direct_accept} + {2'b00, sep_accept} - {2'b00, pop};
        end
    end

    // Drop pulses
    // Both inputs can miss the FIFO in one cycle, so a second pulse is owed for the next cycle.
    assign drop_count = {1'b0, direct_valid & ~direct_accept} + {1'b0, sep_valid & ~sep_accept};
    assign drop_total = {1'b0, drops_owed} + {1'b0, drop_count};

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped    <= 1'b0;
            drops_owed <= 2'd0;
        end else begin
            dropped <= drop_total != 3'd0;
            if (drop_total == 3'd0) begin
                drops_owed <= 2'd0;
            end else if (drop_total > 3'd3) begin
                drops_owed <= 2'd3;
            end else begin
                drops_owed <= drop_total[1:0] - 2'd1;
            end
        end
    end

    // Bin of the head record
    assign head_time    = fifo_time[read_pointer];
    assign head_shifted = head_time >> shift;
    assign head_bin     = (head_shifted[22:9] != 14'd0) ? 9'h1FF : head_shifted[8:0];

    // Port schedule
    always_comb begin
        pop          = 1'b0;
        ring_grant   = 1'b0;
        next_cs      = 1'b0;
        next_we      = 1'b0;
        next_address = ram_address;
        if (hit_read || clear_read) begin
            next_cs = 1'b1;
            next_we = 1'b1;
        end else if (fifo_count != 3'd0) begin
            pop          = 1'b1;
            next_cs      = 1'b1;
            next_address = head_bin;
        end else if (ring_pending) begin
            ring_grant   = 1'b1;
            next_cs      = 1'b1;
            next_we      = ring_is_write;
            next_address = ring_address;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_read    <= 1'b0;
            clear_read  <= 1'b0;
            ring_read   <= 1'b0;
            ring_write  <= 1'b0;
            capture     <= 1'b0;
            done        <= 1'b0;
        end else begin
            hit_read    <= pop;
            clear_read  <= ring_grant & ~ring_is_write & read_clear;
            ring_read   <= ring_grant & ~ring_is_write;
            ring_write  <= ring_grant & ring_is_write;
            capture     <= ring_read;
            done        <= capture | ring_write;
        end
    end

    // Port 0 pins
    // The core reset clears the selects at a clock edge and leaves the address and the data select
    // alone, so a reset that falls just before a write's edge cannot move the write to another bin.
    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            ram_cs <= 1'b0;
            ram_we <= 1'b0;
        end else begin
            ram_cs <= next_cs;
            ram_we <= next_we;
        end
    end

    always_ff @(posedge gated_clk) begin
        ram_address <= next_address;
        hit_write   <= hit_read;
    end

    // The count plus one reaches the macro pins straight from its read data.
    assign ram_write_data = hit_write ? ram_read_data + 32'd1 : hold_data;

    // Ring access
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_pending <= 1'b0;
        end else if (request) begin
            ring_pending <= 1'b1;
        end else if (ring_grant) begin
            ring_pending <= 1'b0;
        end
    end

    // A read that clears writes the zero loaded here, and its read data replaces it a cycle later.
    always_ff @(posedge gated_clk) begin
        if (request) begin
            ring_is_write <= write;
            ring_address  <= address;
            hold_data     <= write ? write_data : 32'd0;
        end else if (capture) begin
            hold_data <= ram_read_data;
        end
    end

    assign read_data = hold_data;

endmodule
