/* verilator lint_off DECLFILENAME */
// ECP5 cells instantiated by the Ethernet path. Synthesis keeps each as a
// blackbox cell for nextpnr, and simulation runs the body as a behavioural
// model of the modes used here.

(* blackbox *)
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic RST,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic first;
  logic second;
  logic second_low;

  always_ff @(posedge SCLK) begin
    first  <= D0;
    second <= D1;
  end

  always_ff @(negedge SCLK) second_low <= second;

  assign Q = SCLK ? first : second_low;

endmodule

(* blackbox *)
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic RST,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic Q0,
  output logic Q1
);

  logic rise;
  logic fall;

  always_ff @(posedge SCLK) rise <= D;
  always_ff @(negedge SCLK) fall <= D;

  always_ff @(posedge SCLK) begin
    Q0 <= rise;
    Q1 <= fall;
  end

endmodule

(* blackbox *)
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);

  assign Z = A;

endmodule

// The model covers data widths 9 and 18 on both ports, chip selects tied
// low with CSDECODE 0b000, and the NORMAL write mode.
(* blackbox *)
module DP16KD #(
  parameter int    DATA_WIDTH_A        = 18,
  parameter int    DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter GSR                 = "ENABLED"
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
  input  logic ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic RSTA, CSA2, CSA1, CSA0,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
  input  logic ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic RSTB, CSB2, CSB1, CSB0,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // storage in 9-bit entries, an 18-bit word takes two
  logic [8:0] mem [2048];

  logic [17:0] dia;
  logic [17:0] dib;
  // address bits 3:2 select nothing in the widths modelled
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] ada;
  logic [13:0] adb;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] read_a;
  logic [17:0] read_b;
  logic [17:0] out_a;
  logic [17:0] out_b;

  assign dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                ADA4, ADA3, ADA2, ADA1, ADA0};
  assign adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                ADB4, ADB3, ADB2, ADB1, ADB0};

  initial begin
    if ((DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18) || (DATA_WIDTH_B != 9 && DATA_WIDTH_B != 18))
      $error("DP16KD model supports data widths 9 and 18 only");
  end

  // in x18 mode address bits 1:0 are the byte write enables
  always_ff @(posedge CLKA) begin
    if (CEA) begin
      if (DATA_WIDTH_A == 18) begin
        if (WEA && ada[0]) mem[{ada[13:4], 1'b0}] <= dia[8:0];
        if (WEA && ada[1]) mem[{ada[13:4], 1'b1}] <= dia[17:9];
        read_a <= {mem[{ada[13:4], 1'b1}], mem[{ada[13:4], 1'b0}]};
      end else begin
        if (WEA) mem[ada[13:3]] <= dia[8:0];
        read_a <= {9'b0, mem[ada[13:3]]};
      end
    end
    if (OCEA) out_a <= read_a;
  end

  always_ff @(posedge CLKB) begin
    if (CEB) begin
      if (DATA_WIDTH_B == 18) begin
        if (WEB && adb[0]) mem[{adb[13:4], 1'b0}] <= dib[8:0];
        if (WEB && adb[1]) mem[{adb[13:4], 1'b1}] <= dib[17:9];
        read_b <= {mem[{adb[13:4], 1'b1}], mem[{adb[13:4], 1'b0}]};
      end else begin
        if (WEB) mem[adb[13:3]] <= dib[8:0];
        read_b <= {9'b0, mem[adb[13:3]]};
      end
    end
    if (OCEB) out_b <= read_b;
  end

  // string parameters differ in width from the literal they are compared with
  /* verilator lint_off WIDTHEXPAND */
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = REGMODE_A == "OUTREG" ? out_a : read_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = REGMODE_B == "OUTREG" ? out_b : read_b;
  /* verilator lint_on WIDTHEXPAND */

endmodule
