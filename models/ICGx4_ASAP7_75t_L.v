// Simulation model of the PDK's x4 LVT integrated clock gate, which the
// clock-tree stage puts in place of the x1 RVT gate that the RTL instantiates.
// Its function is the x1 gate's.
module ICGx4_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    ICGx1_ASAP7_75t_R u_function (
        .CLK  (CLK),
        .ENA  (ENA),
        .SE   (SE),
        .GCLK (GCLK)
    );

endmodule
