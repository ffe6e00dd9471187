`timescale 1ps / 1ps

// Plain Verilog, so that Verilator and Icarus both take it. Yosys has no
// simulation model of this cell.

module EHXPLLL (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);
  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";

  // lock is reported after this many reference cycles
  parameter LOCK_CYCLES = 32;

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  // The reference period is measured on every rising edge, so the outputs
  // follow a drifting reference. It is updated with a nonblocking assignment
  // because the output process reads it, often at the same instant.
  real    last_edge;
  real    reference;
  integer edges;

  initial begin
    last_edge = -1.0;
    reference = 0.0;
    edges = 0;
    LOCK = 1'b0;
  end

  always @(posedge CLKI) begin
    if (last_edge >= 0.0) reference <= $realtime - last_edge;
    last_edge = $realtime;
    if (RST) begin
      edges = 0;
      LOCK <= 1'b0;
    end else if (edges < LOCK_CYCLES) begin
      edges = edges + 1;
    end else begin
      LOCK <= 1'b1;
    end
  end

  // each output toggles every DIV half cycles of the VCO
  real vco_half;
  real next_op;
  real next_os;
  real next_os2;
  real next_os3;
  real now;
  real step;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    while (reference == 0.0) @(posedge CLKI);
    next_op = $realtime;
    next_os = $realtime;
    next_os2 = $realtime;
    next_os3 = $realtime;
    forever begin
      vco_half = reference * CLKI_DIV / (2.0 * CLKFB_DIV * CLKOP_DIV);
      now = next_op;
      if (next_os < now) now = next_os;
      if (next_os2 < now) now = next_os2;
      if (next_os3 < now) now = next_os3;
      step = now - $realtime;
      if (step > 0.0) #(step);
      if (next_op <= now) begin
        CLKOP = ~CLKOP;
        next_op = next_op + vco_half * CLKOP_DIV;
      end
      if (next_os <= now) begin
        CLKOS = ~CLKOS;
        next_os = next_os + vco_half * CLKOS_DIV;
      end
      if (next_os2 <= now) begin
        CLKOS2 = ~CLKOS2;
        next_os2 = next_os2 + vco_half * CLKOS2_DIV;
      end
      if (next_os3 <= now) begin
        CLKOS3 = ~CLKOS3;
        next_os3 = next_os3 + vco_half * CLKOS3_DIV;
      end
    end
  end
endmodule
