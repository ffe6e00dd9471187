// The PLL is a vendor cell with no model in the RTL. This stub gives the
// linter its ports, so the clocks it drives count as driven.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module EHXPLLL #(
  parameter int    CLKI_DIV = 1,
  parameter int    CLKFB_DIV = 1,
  parameter int    CLKOP_DIV = 8,
  parameter int    CLKOS_DIV = 8,
  parameter int    CLKOS2_DIV = 8,
  parameter int    CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE = 0,
  parameter int    CLKOS_CPHASE = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE = 0,
  parameter int    CLKOS_FPHASE = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string CLKOP_TRIM_POL = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter int    PLL_LOCK_MODE = 0,
  parameter int    PLL_LOCK_DELAY = 200,
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string REFIN_RESET = "DISABLED",
  parameter string SYNC_ENABLE = "DISABLED",
  parameter string INT_LOCK_STICKY = "ENABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);
  assign CLKOP = CLKI;
  assign CLKOS = CLKI;
  assign CLKOS2 = CLKI;
  assign CLKOS3 = CLKI;
  assign LOCK = !RST;
  assign INTLOCK = !RST;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKI;
endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */

`verilator_config

// unused outputs of the PLL stay unconnected on purpose
lint_off -rule PINCONNECTEMPTY -file "*/fritillary_top.sv" -match "*'CLKOS2'*"
lint_off -rule PINCONNECTEMPTY -file "*/fritillary_top.sv" -match "*'CLKOS3'*"
lint_off -rule PINCONNECTEMPTY -file "*/fritillary_top.sv" -match "*'INTLOCK'*"
lint_off -rule PINCONNECTEMPTY -file "*/fritillary_top.sv" -match "*'REFCLK'*"
lint_off -rule PINCONNECTEMPTY -file "*/fritillary_top.sv" -match "*'CLKINTFB'*"

// device cell models are simulation models, not design
lint_off -file "*/ecp5_cells.sv"
