`timescale 1ps / 1ps

// Models of the ECP5 cells that the Yosys simulation library declares only
// as black boxes, for the runs on the synthesized netlist and on the RTL
// converted to plain Verilog. Plain Verilog, so that Icarus takes it too.

// clock buffer, which the flow inserts on the large reset nets
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);
  assign CLKO = CLKI & CE;
endmodule

// The simulated clock tree has no insertion delay, so the matching data delay
// is zero here.
module DELAYG (
  input  A,
  output Z
);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  assign Z = A;
endmodule

module IDDRX1F (
  input  D,
  input  SCLK,
  input  RST,
  output reg Q0,
  output reg Q1
);
  parameter GSR = "ENABLED";

  reg rise;
  reg fall;

  always @(posedge SCLK or posedge RST)
    if (RST) rise <= 1'b0;
    else rise <= D;

  always @(negedge SCLK or posedge RST)
    if (RST) fall <= 1'b0;
    else fall <= D;

  // both halves leave together on the next rising edge
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise;
      Q1 <= fall;
    end
endmodule

module ODDRX1F (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);
  parameter GSR = "ENABLED";

  reg first;
  reg second;
  reg second_low;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= D0;
      second <= D1;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) second_low <= 1'b0;
    else second_low <= second;

  assign Q = SCLK ? first : second_low;
endmodule

// Combinational use only, as Yosys maps multipliers. Any input or output
// register option stops the simulation instead of being ignored.
module MULT18X18D (
  input A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8,
  input SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8,
  input SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8,
  output SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8,
  output SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8,
  output ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8,
  output ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8,
  output ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20,
  output P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);
  parameter REG_INPUTA_CLK = "NONE";
  parameter REG_INPUTA_CE = "CE0";
  parameter REG_INPUTA_RST = "RST0";
  parameter REG_INPUTB_CLK = "NONE";
  parameter REG_INPUTB_CE = "CE0";
  parameter REG_INPUTB_RST = "RST0";
  parameter REG_INPUTC_CLK = "NONE";
  parameter REG_INPUTC_CE = "CE0";
  parameter REG_INPUTC_RST = "RST0";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_PIPELINE_CE = "CE0";
  parameter REG_PIPELINE_RST = "RST0";
  parameter REG_OUTPUT_CLK = "NONE";
  parameter REG_OUTPUT_CE = "CE0";
  parameter REG_OUTPUT_RST = "RST0";
  parameter CAS_MATCH_REG = "FALSE";
  parameter MULT_BYPASS = "DISABLED";
  parameter GSR = "ENABLED";
  parameter RESETMODE = "SYNC";
  parameter CLK0_DIV = "ENABLED";
  parameter CLK1_DIV = "ENABLED";
  parameter CLK2_DIV = "ENABLED";
  parameter CLK3_DIV = "ENABLED";
  parameter HIGHSPEED_CLK = "NONE";
  parameter SOURCEB_MODE = "B_SHIFT";

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [35:0] a_wide = {{18{SIGNEDA & a[17]}}, a};
  wire [35:0] b_wide = {{18{SIGNEDB & b[17]}}, b};
  wire [35:0] p = a_wide * b_wide;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20,
          P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2,
          P1, P0} = p;
  assign SIGNEDP = SIGNEDA | SIGNEDB;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8,
          SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8,
          SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8,
          ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8,
          ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8,
          ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = 18'h0;

  initial
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_PIPELINE_CLK != "NONE"
        || REG_OUTPUT_CLK != "NONE" || MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D model: register or bypass options are not modelled");
endmodule

// Block RAM: 1024 words of 18 bits. Widths 1, 2 and 4 use the 16 data bits
// of a word (bits 8 and 17 are the ninth bits of its two bytes), 9 and 18 use
// whole bytes and words, and 36 on port A writes and on port B reads a pair
// of words, port A data and output being the low word.
module DP16KD (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8,
  input DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8,
  output DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8,
  input DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8,
  output DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  // pin inversions, not modelled beyond the clocks
  parameter DIA17MUX = "DIA17", DIA16MUX = "DIA16", DIA15MUX = "DIA15", DIA14MUX = "DIA14";
  parameter DIA13MUX = "DIA13", DIA12MUX = "DIA12", DIA11MUX = "DIA11", DIA10MUX = "DIA10";
  parameter DIA9MUX = "DIA9", DIA8MUX = "DIA8", DIA7MUX = "DIA7", DIA6MUX = "DIA6";
  parameter DIA5MUX = "DIA5", DIA4MUX = "DIA4", DIA3MUX = "DIA3", DIA2MUX = "DIA2";
  parameter DIA1MUX = "DIA1", DIA0MUX = "DIA0", ADA13MUX = "ADA13", ADA12MUX = "ADA12";
  parameter ADA11MUX = "ADA11", ADA10MUX = "ADA10", ADA9MUX = "ADA9", ADA8MUX = "ADA8";
  parameter ADA7MUX = "ADA7", ADA6MUX = "ADA6", ADA5MUX = "ADA5", ADA4MUX = "ADA4";
  parameter ADA3MUX = "ADA3", ADA2MUX = "ADA2", ADA1MUX = "ADA1", ADA0MUX = "ADA0";
  parameter CEAMUX = "CEA", OCEAMUX = "OCEA", WEAMUX = "WEA", RSTAMUX = "RSTA";
  parameter CSA2MUX = "CSA2", CSA1MUX = "CSA1", CSA0MUX = "CSA0", DOA17MUX = "DOA17";
  parameter DOA16MUX = "DOA16", DOA15MUX = "DOA15", DOA14MUX = "DOA14", DOA13MUX = "DOA13";
  parameter DOA12MUX = "DOA12", DOA11MUX = "DOA11", DOA10MUX = "DOA10", DOA9MUX = "DOA9";
  parameter DOA8MUX = "DOA8", DOA7MUX = "DOA7", DOA6MUX = "DOA6", DOA5MUX = "DOA5";
  parameter DOA4MUX = "DOA4", DOA3MUX = "DOA3", DOA2MUX = "DOA2", DOA1MUX = "DOA1";
  parameter DOA0MUX = "DOA0", DIB17MUX = "DIB17", DIB16MUX = "DIB16", DIB15MUX = "DIB15";
  parameter DIB14MUX = "DIB14", DIB13MUX = "DIB13", DIB12MUX = "DIB12", DIB11MUX = "DIB11";
  parameter DIB10MUX = "DIB10", DIB9MUX = "DIB9", DIB8MUX = "DIB8", DIB7MUX = "DIB7";
  parameter DIB6MUX = "DIB6", DIB5MUX = "DIB5", DIB4MUX = "DIB4", DIB3MUX = "DIB3";
  parameter DIB2MUX = "DIB2", DIB1MUX = "DIB1", DIB0MUX = "DIB0", ADB13MUX = "ADB13";
  parameter ADB12MUX = "ADB12", ADB11MUX = "ADB11", ADB10MUX = "ADB10", ADB9MUX = "ADB9";
  parameter ADB8MUX = "ADB8", ADB7MUX = "ADB7", ADB6MUX = "ADB6", ADB5MUX = "ADB5";
  parameter ADB4MUX = "ADB4", ADB3MUX = "ADB3", ADB2MUX = "ADB2", ADB1MUX = "ADB1";
  parameter ADB0MUX = "ADB0", CEBMUX = "CEB", OCEBMUX = "OCEB", WEBMUX = "WEB";
  parameter RSTBMUX = "RSTB", CSB2MUX = "CSB2", CSB1MUX = "CSB1", CSB0MUX = "CSB0";
  parameter DOB17MUX = "DOB17", DOB16MUX = "DOB16", DOB15MUX = "DOB15", DOB14MUX = "DOB14";
  parameter DOB13MUX = "DOB13", DOB12MUX = "DOB12", DOB11MUX = "DOB11", DOB10MUX = "DOB10";
  parameter DOB9MUX = "DOB9", DOB8MUX = "DOB8", DOB7MUX = "DOB7", DOB6MUX = "DOB6";
  parameter DOB5MUX = "DOB5", DOB4MUX = "DOB4", DOB3MUX = "DOB3", DOB2MUX = "DOB2";
  parameter DOB1MUX = "DOB1", DOB0MUX = "DOB0";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter WID = 0;
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0;
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0;
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0;
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0;
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0;
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0;
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0;
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0;
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0;
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0;
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0;
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0;
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0;
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0;
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0;
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0;

  reg [17:0] mem [0:1023];

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8,
                     DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8,
                     DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  // chip select match, from the last three characters of "0bXXX"
  wire [2:0] decode_a = {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
  wire [2:0] decode_b = {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};
  wire       select_a = {CSA2, CSA1, CSA0} == decode_a;
  wire       select_b = {CSB2, CSB1, CSB0} == decode_b;
  localparam INVERT_A = CLKAMUX == "INV";
  localparam INVERT_B = CLKBMUX == "INV";

  task load(input integer row, input [319:0] value);
    integer j;
    for (j = 0; j < 16; j = j + 1) mem[row * 16 + j] = value[20 * j +: 18];
  endtask

  initial begin
    load('h00, INITVAL_00); load('h01, INITVAL_01); load('h02, INITVAL_02); load('h03, INITVAL_03);
    load('h04, INITVAL_04); load('h05, INITVAL_05); load('h06, INITVAL_06); load('h07, INITVAL_07);
    load('h08, INITVAL_08); load('h09, INITVAL_09); load('h0A, INITVAL_0A); load('h0B, INITVAL_0B);
    load('h0C, INITVAL_0C); load('h0D, INITVAL_0D); load('h0E, INITVAL_0E); load('h0F, INITVAL_0F);
    load('h10, INITVAL_10); load('h11, INITVAL_11); load('h12, INITVAL_12); load('h13, INITVAL_13);
    load('h14, INITVAL_14); load('h15, INITVAL_15); load('h16, INITVAL_16); load('h17, INITVAL_17);
    load('h18, INITVAL_18); load('h19, INITVAL_19); load('h1A, INITVAL_1A); load('h1B, INITVAL_1B);
    load('h1C, INITVAL_1C); load('h1D, INITVAL_1D); load('h1E, INITVAL_1E); load('h1F, INITVAL_1F);
    load('h20, INITVAL_20); load('h21, INITVAL_21); load('h22, INITVAL_22); load('h23, INITVAL_23);
    load('h24, INITVAL_24); load('h25, INITVAL_25); load('h26, INITVAL_26); load('h27, INITVAL_27);
    load('h28, INITVAL_28); load('h29, INITVAL_29); load('h2A, INITVAL_2A); load('h2B, INITVAL_2B);
    load('h2C, INITVAL_2C); load('h2D, INITVAL_2D); load('h2E, INITVAL_2E); load('h2F, INITVAL_2F);
    load('h30, INITVAL_30); load('h31, INITVAL_31); load('h32, INITVAL_32); load('h33, INITVAL_33);
    load('h34, INITVAL_34); load('h35, INITVAL_35); load('h36, INITVAL_36); load('h37, INITVAL_37);
    load('h38, INITVAL_38); load('h39, INITVAL_39); load('h3A, INITVAL_3A); load('h3B, INITVAL_3B);
    load('h3C, INITVAL_3C); load('h3D, INITVAL_3D); load('h3E, INITVAL_3E); load('h3F, INITVAL_3F);
  end

  // bit p of the 16 data bits of a word
  function integer data_bit(input integer p);
    data_bit = p < 8 ? p : p + 1;
  endfunction

  // one port: write, then the read data of the port's write mode
  // automatic, because both ports call it and a static task shares its
  // locals between them
  task automatic access(input integer width, input [13:0] address, input write, input [35:0] data,
              input [8*16-1:0] mode, inout [35:0] read);
    integer word;
    integer first;
    integer k;
    reg [35:0] old;
    begin
      word = address[13:4];
      case (width)
        36: begin
          old = {mem[{address[13:5], 1'b1}], mem[{address[13:5], 1'b0}]};
          if (write) begin
            if (address[0]) mem[{address[13:5], 1'b0}][8:0] = data[8:0];
            if (address[1]) mem[{address[13:5], 1'b0}][17:9] = data[17:9];
            if (address[2]) mem[{address[13:5], 1'b1}][8:0] = data[26:18];
            if (address[3]) mem[{address[13:5], 1'b1}][17:9] = data[35:27];
          end
        end
        18: begin
          old = {18'h0, mem[word]};
          if (write) begin
            if (address[0]) mem[word][8:0] = data[8:0];
            if (address[1]) mem[word][17:9] = data[17:9];
          end
        end
        9: begin
          old = {27'h0, address[3] ? mem[word][17:9] : mem[word][8:0]};
          if (write) begin
            if (address[3]) mem[word][17:9] = data[8:0];
            else mem[word][8:0] = data[8:0];
          end
        end
        default: begin
          first = width == 4 ? address[3:2] * 4 : width == 2 ? address[3:1] * 2 : address[3:0];
          old = 36'h0;
          for (k = 0; k < width; k = k + 1) begin
            old[k] = mem[word][data_bit(first + k)];
            if (write) mem[word][data_bit(first + k)] = data[k];
          end
        end
      endcase
      if (!write || mode == "READBEFOREWRITE") read = old;
      else if (mode == "WRITETHROUGH") read = width == 36 ? {mem[{address[13:5], 1'b1}], mem[{address[13:5], 1'b0}]}
                                                          : data & ((36'h1 << width) - 1);
    end
  endtask

  reg [35:0] read_a = 36'h0;
  reg [35:0] read_b = 36'h0;
  reg [35:0] out_a = 36'h0;
  reg [35:0] out_b = 36'h0;

  // Each port is clocked by its pin and applies the inversion inside the
  // process. Taken through a continuous assignment, the clock becomes a
  // signal of its own in a build that does not fold the assignment away
  // (Verilator with --coverage-line), and the RAM is then evaluated out of
  // step with the logic that drives it.
  // the output register takes the read data of the previous clock
  always @(posedge CLKA or negedge CLKA) if (CLKA ^ INVERT_A) begin : port_a_clock
    reg [35:0] next;
    next = read_a;
    if (RSTA) out_a <= 36'h0;
    else if (OCEA) out_a <= read_a;
    if (CEA && select_a) access(DATA_WIDTH_A, ada, WEA, {dib, dia}, WRITEMODE_A, next);
    if (RSTA) next = 36'h0;
    read_a <= next;
  end

  always @(posedge CLKB or negedge CLKB) if (CLKB ^ INVERT_B) begin : port_b_clock
    reg [35:0] next;
    next = read_b;
    if (RSTB) out_b <= 36'h0;
    else if (OCEB) out_b <= read_b;
    if (CEB && select_b) access(DATA_WIDTH_B, adb, WEB && DATA_WIDTH_B != 36, {18'h0, dib},
                                WRITEMODE_B, next);
    if (RSTB) next = 36'h0;
    read_b <= next;
  end

  // in the asynchronous reset mode the outputs also clear on the reset edge
  always @(posedge RSTA)
    if (RESETMODE == "ASYNC") begin
      read_a <= 36'h0;
      out_a <= 36'h0;
    end

  always @(posedge RSTB)
    if (RESETMODE == "ASYNC") begin
      read_b <= 36'h0;
      out_b <= 36'h0;
    end

  wire [35:0] port_a = REGMODE_A == "OUTREG" ? out_a : read_a;
  wire [35:0] port_b = REGMODE_B == "OUTREG" ? out_b : read_b;

  // in the 36-bit read the low word leaves on port A
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8,
          DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? port_b[17:0] : port_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8,
          DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? port_b[35:18] : port_b[17:0];
endmodule
