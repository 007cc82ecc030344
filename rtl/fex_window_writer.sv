// Window RAM writes: each odd sample is written with its even predecessor, so the RAM keeps the
// last 512 filtered samples at their index modulo 512.

module fex_window_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] filtered,
    input  logic [15:0] filtered_previous,
    output logic [8:0]  window_index,
    output logic        ram_write,
    output logic [7:0]  ram_address,
    output logic [31:0] ram_write_data
);

    // The index drives the address and select of the RAM's port 0. Its clear waits for a clock edge,
    // because a core reset must not change an SRAM pin between two edges.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_index <= '0;
        end else begin
            window_index <= window_index + 9'd1;
        end
    end

    assign ram_write = window_index[0];
    assign ram_address = window_index[8:1];
    assign ram_write_data = {filtered, filtered_previous};

endmodule
