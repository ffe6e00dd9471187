module rgmii_rx #(
  parameter bit IO_CELLS = 1'b1
) (
  input  logic       clk_rx,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic [4:0] rx_rise,
  output logic [4:0] rx_fall
);

  // With RGMII-ID the data arrives centred on RXC, and RXC reaches the
  // capture cells through the primary clock tree. Each data input is
  // delayed by the SCLK_CENTERED setting (39 taps) so that it stays centred
  // at the IDDRX1F cells.
  localparam int DELAY_TAPS = 39;

  // bit order {rx_ctl, rxd[3:0]}
  logic [4:0] pins;
  logic [4:0] rise_q;
  logic [4:0] fall_q;

  assign pins = {rgmii_rx_ctl, rgmii_rxd};

  if (IO_CELLS) begin : g_cells
    for (genvar i = 0; i < 5; i++) begin : g_bit
      logic delayed;

      DELAYG #(
        .DEL_MODE ("SCLK_CENTERED"),
        .DEL_VALUE(DELAY_TAPS)
      ) u_delay (
        .A(pins[i]),
        .Z(delayed)
      );

      IDDRX1F #(
        .GSR("DISABLED")
      ) u_iddr (
        .D   (delayed),
        .SCLK(clk_rx),
        .RST (1'b0),
        .Q0  (rise_q[i]),
        .Q1  (fall_q[i])
      );
    end
  end else begin : g_fabric
    // out-of-context builds have no I/O cells, so fabric flops stand in
    logic [4:0] rise_p;
    logic [4:0] fall_n;

    always_ff @(posedge clk_rx) rise_p <= pins;
    always_ff @(negedge clk_rx) fall_n <= pins;

    always_ff @(posedge clk_rx) begin
      rise_q <= rise_p;
      fall_q <= fall_n;
    end
  end

  always_ff @(posedge clk_rx) begin
    rx_rise <= rise_q;
    rx_fall <= fall_q;
  end

endmodule
