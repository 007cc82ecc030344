// The kit's clock gate cell as the proofs see it, with the enable latched while the clock is low
module sky130_fd_sc_hd__sdlclkp_4 (GATE, SCE, CLK, GCLK);
    input GATE;
    input SCE;
    input CLK;
    output GCLK;

    reg enable_latched;

    always @*
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;
endmodule
