module spi_quiet #(
  parameter bit CLEAR = 1'b0
) (
  input  logic       SPI_SCK,
  input  logic       SPI_CS_N,
  input  logic       SPI_MOSI,
  input  logic       rst,
  input  logic       clear,
  output logic [7:0] command,
  output logic       toggle
);

  // bit counter and shift register cleared by chip select, or also by clear
  logic       cs_clear;
  logic [2:0] bit_count;
  logic [6:0] shift;

  assign cs_clear = CLEAR ? SPI_CS_N || clear : SPI_CS_N;

  always_ff @(posedge SPI_SCK or posedge cs_clear) begin
    if (cs_clear) begin
      bit_count <= '0;
      shift     <= '0;
    end else begin
      bit_count <= bit_count + 1'b1;
      shift     <= {shift[5:0], SPI_MOSI};
    end
  end

  // hold registers of the other reset, loaded from the shift register
  always_ff @(posedge SPI_SCK or posedge rst) begin
    if (rst) begin
      command <= '0;
      toggle  <= 1'b0;
    end else if (bit_count == '1) begin
      command <= {shift, SPI_MOSI};
      toggle  <= !toggle;
    end
  end

endmodule
