// Port clock gates of both SRAM wrappers under random selects, test mode and scan enable

`timescale 1ns/1ps

// One wrapper with its own port selects, addresses and data. Every cycle must give exactly one rising
// edge at a macro clock pin when that port is selected or scan_en is high, and none otherwise. Each
// read of a written word must return it.
module sram_gate_unit #(
    parameter int ADDRESS_BITS = 9,
    parameter int SEED = 1
) (
    input logic clk,
    input logic test_mode,
    input logic scan_en
);

    localparam string NAME = ADDRESS_BITS == 9 ? "fex_sram_512x32" : "fex_sram_256x32";
    // Addresses stay in a small window so that most reads find a written word
    localparam int WINDOW = 32;
    localparam int REPORTED = 5;

    logic                    cs0 = 1'b0;
    logic                    we0 = 1'b0;
    logic [ADDRESS_BITS-1:0] address0 = '0;
    logic [31:0]             write_data0 = '0;
    logic [31:0]             read_data0;
    logic                    cs1 = 1'b0;
    logic [ADDRESS_BITS-1:0] address1 = '0;
    logic [31:0]             read_data1;
    wire                     port0_pin;
    wire                     port1_pin;

    if (ADDRESS_BITS == 9) begin : gen_wrapper
        fex_sram_512x32 u_wrapper (
            .clk         (clk),
            .test_mode   (test_mode),
            .scan_en     (scan_en),
            .cs0         (cs0),
            .we0         (we0),
            .address0    (address0),
            .write_data0 (write_data0),
            .read_data0  (read_data0),
            .cs1         (cs1),
            .address1    (address1),
            .read_data1  (read_data1)
        );
        assign port0_pin = u_wrapper.u_sram.clk0;
        assign port1_pin = u_wrapper.u_sram.clk1;
    end else begin : gen_wrapper
        fex_sram_256x32 u_wrapper (
            .clk         (clk),
            .test_mode   (test_mode),
            .scan_en     (scan_en),
            .cs0         (cs0),
            .we0         (we0),
            .address0    (address0),
            .write_data0 (write_data0),
            .read_data0  (read_data0),
            .cs1         (cs1),
            .address1    (address1),
            .read_data1  (read_data1)
        );
        assign port0_pin = u_wrapper.u_sram.clk0;
        assign port1_pin = u_wrapper.u_sram.clk1;
    end

    // Edges at the macro pins
    int edges [2] = '{0, 0};

    always @(posedge port0_pin) edges[0]++;
    always @(posedge port1_pin) edges[1]++;

    // Reference memory and the reads launched at the last edge
    logic [31:0] memory [WINDOW];
    bit          written [WINDOW];
    bit          pending [2] = '{0, 0};
    logic [8:0]  pending_address [2];
    logic [31:0] expected [2];
    bit          selected [2] = '{0, 0};
    bit          scan_only [2] = '{0, 0};

    int cycle = 0;
    int selected_cycles [2] = '{0, 0};
    int scan_cycles [2] = '{0, 0};
    int edge_total [2] = '{0, 0};
    int reads_checked [2] = '{0, 0};
    int read_misses [2] = '{0, 0};
    int failures = 0;

    function automatic void report(string message);
        failures++;
        if (failures <= REPORTED) begin
            $display("sram_gate FAIL: %s %s", NAME, message);
        end
    endfunction

    function automatic void check_read(int port, logic [31:0] data);
        if (!pending[port]) begin
            return;
        end
        reads_checked[port]++;
        if (data !== expected[port]) begin
            read_misses[port]++;
            report($sformatf("port %0d read of %0d at cycle %0d: %h, expected %h", port, pending_address[port],
                             cycle - 1, data, expected[port]));
        end
    endfunction

    // The macro samples its inputs on the rising edge and drives read data after the falling edge, so a
    // read launched at one edge is checked at the next, before the macro's hold time runs out.
    always @(posedge clk) begin
        check_read(0, read_data0);
        check_read(1, read_data1);

        selected[0] = cs0 | scan_en;
        selected[1] = cs1 | scan_en;
        scan_only[0] = ~cs0 & scan_en;
        scan_only[1] = ~cs1 & scan_en;
        pending[0] = cs0 & ~we0 & ~test_mode & written[address0 % WINDOW];
        pending[1] = cs1 & ~test_mode & written[address1 % WINDOW];
        pending_address[0] = 9'(address0);
        pending_address[1] = 9'(address1);
        expected[0] = memory[address0 % WINDOW];
        expected[1] = memory[address1 % WINDOW];
        if (cs0 & we0 & ~test_mode) begin
            memory[address0 % WINDOW] = write_data0;
            written[address0 % WINDOW] = 1'b1;
        end
    end

    // Edge check of the cycle that ends, then the next cycle's inputs
    always @(negedge clk) begin
        logic                    next_cs0;
        logic                    next_we0;
        logic [ADDRESS_BITS-1:0] next_address0;
        logic                    next_cs1;
        logic [ADDRESS_BITS-1:0] next_address1;

        for (int port = 0; port < 2; port++) begin
            if (edges[port] != int'(selected[port])) begin
                report($sformatf("port %0d at cycle %0d: %0d clock edges, port %sselected%s", port, cycle,
                                 edges[port], selected[port] ? "" : "not ", scan_en ? " with scan_en" : ""));
            end
            edge_total[port] += edges[port];
            selected_cycles[port] += int'(selected[port]);
            scan_cycles[port] += int'(scan_only[port]);
            edges[port] = 0;
        end
        if (cycle == 0) begin
            void'($urandom(SEED));
        end
        cycle++;

        next_cs0 = 1'($urandom_range(1, 0));
        next_we0 = 1'($urandom_range(1, 0));
        next_address0 = ADDRESS_BITS'($urandom_range(WINDOW - 1, 0));
        next_cs1 = 1'($urandom_range(1, 0));
        next_address1 = ADDRESS_BITS'($urandom_range(WINDOW - 1, 0));
        // Port 1 never reads the word that port 0 writes in the same cycle, because the model orders the
        // two at random
        if (next_cs0 && next_we0 && next_cs1 && next_address0 == next_address1) begin
            next_address1 ^= ADDRESS_BITS'(1);
        end
        cs0 <= next_cs0;
        we0 <= next_we0;
        address0 <= next_address0;
        write_data0 <= $urandom;
        cs1 <= next_cs1;
        address1 <= next_address1;
    end

    function automatic int summary();
        int failed = failures;
        for (int port = 0; port < 2; port++) begin
            if (edge_total[port] != selected_cycles[port]) begin
                $display("sram_gate FAIL: %s port %0d: %0d clock edges in %0d cycles, expected %0d", NAME, port,
                         edge_total[port], cycle, selected_cycles[port]);
            end else begin
                $display("%s port %0d: %0d clock edges in %0d cycles, as selected, %0d of them by scan_en alone",
                         NAME, port, edge_total[port], cycle, scan_cycles[port]);
            end
            if (scan_cycles[port] < cycle / 50) begin
                $display("sram_gate FAIL: %s port %0d: only %0d cycles with scan_en alone", NAME, port,
                         scan_cycles[port]);
                failed++;
            end
            if (reads_checked[port] < cycle / 10) begin
                $display("sram_gate FAIL: %s port %0d: only %0d reads checked", NAME, port, reads_checked[port]);
                failed++;
            end else begin
                $display("%s port %0d: %0d reads checked, %0d wrong", NAME, port, reads_checked[port],
                         read_misses[port]);
            end
        end
        return failed;
    endfunction

endmodule

module sram_gate_tb;

    localparam int CYCLES = 20000;

    logic clk = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;

    always #5 clk = ~clk;

    sram_gate_unit #(.ADDRESS_BITS(9), .SEED(1)) u_large (.clk(clk), .test_mode(test_mode), .scan_en(scan_en));
    sram_gate_unit #(.ADDRESS_BITS(8), .SEED(2)) u_small (.clk(clk), .test_mode(test_mode), .scan_en(scan_en));

    // Test mode and scan enable in runs of a few cycles, each high about a fifth of the time
    always @(negedge clk) begin
        if ($urandom_range(3, 0) == 0) begin
            test_mode <= $urandom_range(4, 0) == 0;
        end
        if ($urandom_range(3, 0) == 0) begin
            scan_en <= $urandom_range(4, 0) == 0;
        end
    end

    initial begin
        int failed;

        repeat (CYCLES) @(posedge clk);
        @(negedge clk);
        #1;
        failed = u_large.summary() + u_small.summary();
        if (failed == 0) begin
            $display("sram_gate PASS: %0d cycles", CYCLES);
        end else begin
            $error("sram_gate: %0d failed checks", failed);
        end
        $finish;
    end

endmodule
