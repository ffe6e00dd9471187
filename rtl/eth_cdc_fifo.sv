module eth_cdc_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_W = 2
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << ADDR_W;

  // A reset on either side holds both. The reader is released first and the
  // writer only after the reader runs, so neither pointer is left behind.
  logic rd_side_rst;
  logic wr_side_rst;
  logic rd_running;

  reset_sync u_rd_rst (.clk(rd_clk), .rst_in(wr_rst | rd_rst), .rst_out(rd_side_rst));

  always_ff @(posedge rd_clk or posedge rd_side_rst) begin
    if (rd_side_rst) rd_running <= 1'b0;
    else             rd_running <= 1'b1;
  end

  reset_sync u_wr_rst (.clk(wr_clk), .rst_in(wr_rst | !rd_running), .rst_out(wr_side_rst));

  logic [WIDTH-1:0] mem [DEPTH];
  logic [ADDR_W:0]  wr_bin;
  logic [ADDR_W:0]  wr_gray;
  logic [ADDR_W:0]  rd_gray_wr;
  logic [ADDR_W:0]  rd_bin_wr;
  logic [ADDR_W:0]  rd_bin;
  logic [ADDR_W:0]  rd_gray;
  logic [ADDR_W:0]  wr_gray_rd;

  // write side

  cdc_sync #(.WIDTH(ADDR_W + 1)) u_rd_ptr (
    .clk(wr_clk), .rst(wr_side_rst), .d(rd_gray), .q(rd_gray_wr)
  );

  always_comb begin
    rd_bin_wr[ADDR_W] = rd_gray_wr[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--) rd_bin_wr[i] = rd_bin_wr[i+1] ^ rd_gray_wr[i];
  end

  assign wr_full = wr_side_rst ||
                   (wr_bin == {~rd_bin_wr[ADDR_W], rd_bin_wr[ADDR_W-1:0]});

  always_ff @(posedge wr_clk or posedge wr_side_rst) begin
    if (wr_side_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_en && !wr_full) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= (wr_bin + 1'b1) ^ ((wr_bin + 1'b1) >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en && !wr_full) mem[wr_bin[ADDR_W-1:0]] <= wr_data;
  end

  // read side
  cdc_sync #(.WIDTH(ADDR_W + 1)) u_wr_ptr (
    .clk(rd_clk), .rst(rd_side_rst), .d(wr_gray), .q(wr_gray_rd)
  );

  assign rd_empty = !rd_running || (wr_gray_rd == rd_gray);
  assign rd_data  = mem[rd_bin[ADDR_W-1:0]];

  always_ff @(posedge rd_clk or posedge rd_side_rst) begin
    if (rd_side_rst) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= (rd_bin + 1'b1) ^ ((rd_bin + 1'b1) >> 1);
    end
  end

endmodule
