module eth_ram #(
  parameter int ADDR_W = 10,
  parameter int WIDTH  = 64
) (
  input  logic              wr_clk,
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [WIDTH-1:0]  wr_data,

  input  logic              rd_clk,
  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [WIDTH-1:0]  rd_data
);

  // DP16KD is instantiated with its read output register on, because the
  // unregistered EBR output is too slow for the transmit clock target. Read
  // data therefore appears two read clocks after rd_addr.

  // 1024 x 18 blocks for 10 address bits, 2048 x 9 blocks for 11
  localparam int BLOCK_WIDTH = ADDR_W == 10 ? 18 : 9;
  localparam int BLOCK_USED  = ADDR_W == 10 ? 16 : 8;
  localparam int BLOCKS      = WIDTH / BLOCK_USED;
  localparam int LOW_BITS    = 14 - ADDR_W;

  logic [13:0] address_a;
  logic [13:0] address_b;

  // byte enables in the low address bits are set for x18 writes
  assign address_a = {wr_addr, LOW_BITS'(ADDR_W == 10 ? 2'b11 : 2'b00)};
  assign address_b = {rd_addr, LOW_BITS'(0)};

  initial begin
    if (ADDR_W != 10 && ADDR_W != 11) $error("eth_ram supports 10 or 11 address bits");
    if (WIDTH % BLOCK_USED != 0) $error("eth_ram width must be a multiple of the block width");
  end

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    logic [17:0] din;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] dout;
    /* verilator lint_on UNUSEDSIGNAL */

    assign din = 18'(wr_data[BLOCK_USED*b +: BLOCK_USED]);
    assign rd_data[BLOCK_USED*b +: BLOCK_USED] = dout[BLOCK_USED-1:0];

    /* verilator lint_off PINCONNECTEMPTY */
    DP16KD #(
      .DATA_WIDTH_A       (BLOCK_WIDTH),
      .DATA_WIDTH_B       (BLOCK_WIDTH),
      .REGMODE_A          ("NOREG"),
      .REGMODE_B          ("OUTREG"),
      .RESETMODE          ("SYNC"),
      .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A         ("0b000"),
      .CSDECODE_B         ("0b000"),
      .WRITEMODE_A        ("NORMAL"),
      .WRITEMODE_B        ("NORMAL"),
      .GSR                ("DISABLED")
    ) u_ebr (
      .DIA17(din[17]), .DIA16(din[16]), .DIA15(din[15]), .DIA14(din[14]),
      .DIA13(din[13]), .DIA12(din[12]), .DIA11(din[11]), .DIA10(din[10]),
      .DIA9 (din[9]),  .DIA8 (din[8]),  .DIA7 (din[7]),  .DIA6 (din[6]),
      .DIA5 (din[5]),  .DIA4 (din[4]),  .DIA3 (din[3]),  .DIA2 (din[2]),
      .DIA1 (din[1]),  .DIA0 (din[0]),
      .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]),
      .ADA10(address_a[10]), .ADA9 (address_a[9]),  .ADA8 (address_a[8]),
      .ADA7 (address_a[7]),  .ADA6 (address_a[6]),  .ADA5 (address_a[5]),
      .ADA4 (address_a[4]),  .ADA3 (address_a[3]),  .ADA2 (address_a[2]),
      .ADA1 (address_a[1]),  .ADA0 (address_a[0]),
      .CEA(1'b1), .OCEA(1'b1), .CLKA(wr_clk), .WEA(wr_en), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(),
      .DOA10(), .DOA9(), .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(),
      .DOA2(), .DOA1(), .DOA0(),

      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0),
      .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0),
      .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0),
      .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]),
      .ADB10(address_b[10]), .ADB9 (address_b[9]),  .ADB8 (address_b[8]),
      .ADB7 (address_b[7]),  .ADB6 (address_b[6]),  .ADB5 (address_b[5]),
      .ADB4 (address_b[4]),  .ADB3 (address_b[3]),  .ADB2 (address_b[2]),
      .ADB1 (address_b[1]),  .ADB0 (address_b[0]),
      .CEB(rd_en), .OCEB(1'b1), .CLKB(rd_clk), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .DOB17(dout[17]), .DOB16(dout[16]), .DOB15(dout[15]), .DOB14(dout[14]),
      .DOB13(dout[13]), .DOB12(dout[12]), .DOB11(dout[11]), .DOB10(dout[10]),
      .DOB9 (dout[9]),  .DOB8 (dout[8]),  .DOB7 (dout[7]),  .DOB6 (dout[6]),
      .DOB5 (dout[5]),  .DOB4 (dout[4]),  .DOB3 (dout[3]),  .DOB2 (dout[2]),
      .DOB1 (dout[1]),  .DOB0 (dout[0])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

endmodule
