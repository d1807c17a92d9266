// Sequential cell models

// Capture on a clean rising edge. An edge into X keeps the flop only where
// the next state equals the held one, so an unknown clock can't hide an unknown.
`define FLOP_EDGE(next) \
  always @(posedge CLK) \
    QN <= (CLK === 1'b1) ? (next) : ((QN === (next)) ? QN : 1'bx);

`define SCAN_FLOP(name) \
module name (input CLK, input D, input SE, input SI, output reg QN); \
  `FLOP_EDGE(~(SE ? SI : D)) \
endmodule

`define PLAIN_FLOP(name) \
module name (input CLK, input D, output reg QN); \
  `FLOP_EDGE(~D) \
endmodule

// The enable latch is open while CLK is low
`define CLOCK_GATE(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enable_latch; \
  always @* \
    if (CLK === 1'b0) \
      enable_latch = ENA | SE; \
    else if (CLK !== 1'b1) \
      enable_latch = 1'bx; \
  assign GCLK = CLK & enable_latch; \
endmodule

// Instantiate every drive strength and threshold flavour
`define FLAVOURS(kind, drive) \
  `kind(drive``_ASAP7_75t_L) \
  `kind(drive``_ASAP7_75t_R) \
  `kind(drive``_ASAP7_75t_SL)

`FLAVOURS(SCAN_FLOP, SDFHx1)
`FLAVOURS(SCAN_FLOP, SDFHx2)
`FLAVOURS(SCAN_FLOP, SDFHx3)
`FLAVOURS(SCAN_FLOP, SDFHx4)
`FLAVOURS(PLAIN_FLOP, DFFHQNx1)
`FLAVOURS(PLAIN_FLOP, DFFHQNx2)
`FLAVOURS(PLAIN_FLOP, DFFHQNx3)
`FLAVOURS(CLOCK_GATE, ICGx1)
`FLAVOURS(CLOCK_GATE, ICGx2)
`FLAVOURS(CLOCK_GATE, ICGx2p67DC)
`FLAVOURS(CLOCK_GATE, ICGx3)
`FLAVOURS(CLOCK_GATE, ICGx4)
`FLAVOURS(CLOCK_GATE, ICGx4DC)
`FLAVOURS(CLOCK_GATE, ICGx5)
`FLAVOURS(CLOCK_GATE, ICGx5p33DC)
`FLAVOURS(CLOCK_GATE, ICGx6p67DC)
`FLAVOURS(CLOCK_GATE, ICGx8DC)
