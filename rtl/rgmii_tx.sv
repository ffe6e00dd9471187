module rgmii_tx #(
  parameter bit IO_CELLS = 1'b1
) (
  input  logic       clk_tx,
  input  logic [7:0] tx_data,
  input  logic       tx_en,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // TXC leaves through the same kind of cell on the same edge as the data,
  // so clock and data are edge-aligned at the pins and the PHY adds the
  // clock delay (RGMII-ID).

  // bit order {txc, tx_ctl, txd[3:0]}
  logic [5:0] first_half;
  logic [5:0] second_half;
  logic [5:0] pins;

  assign first_half  = {1'b1, tx_en, tx_data[3:0]};
  assign second_half = {1'b0, tx_en, tx_data[7:4]};

  if (IO_CELLS) begin : g_cells
    for (genvar i = 0; i < 6; i++) begin : g_bit
      ODDRX1F #(
        .GSR("DISABLED")
      ) u_oddr (
        .SCLK(clk_tx),
        .RST (1'b0),
        .D0  (first_half[i]),
        .D1  (second_half[i]),
        .Q   (pins[i])
      );
    end
  end else begin : g_fabric
    // out-of-context builds have no I/O cells, so fabric flops stand in
    logic [5:0] first_q;
    logic [5:0] second_q;
    logic [5:0] second_n;

    always_ff @(posedge clk_tx) begin
      first_q  <= first_half;
      second_q <= second_half;
    end

    always_ff @(negedge clk_tx) second_n <= second_q;

    assign pins = clk_tx ? first_q : second_n;
  end

  assign rgmii_txc    = pins[5];
  assign rgmii_tx_ctl = pins[4];
  assign rgmii_txd    = pins[3:0];

endmodule
