module spi_slave (
  input  logic        clk_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,

  input  logic        clk_ctl,
  input  logic        rst_ctl,
  output logic        bus_write,
  output logic        bus_read,
  output logic [14:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_read_valid,
  input  logic [31:0] bus_read_data
);

  localparam int COMMAND_BITS = 16;
  localparam int DUMMY_BITS   = 8;
  localparam int WRITE_BITS   = COMMAND_BITS + 32;
  localparam int READ_START   = COMMAND_BITS + DUMMY_BITS;

  // sck side, cleared by chip select

  // the initial values are the configuration state of the flops; they
  // matter only when the first transfer is not preceded by a CS_N rise
  /* verilator lint_off PROCASSINIT */
  logic [5:0]  bit_count = '0;
  logic [30:0] shift_in = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_sck or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      bit_count <= '0;
      shift_in  <= '0;
    end else begin
      if (bit_count != '1) bit_count <= bit_count + 1'b1;
      shift_in <= {shift_in[29:0], spi_mosi};
    end
  end

  // sck side, cleared by ctl reset only

  // frame_ok is set by the first SCK edge of a transfer and cleared by ctl
  // reset, so a transfer that overlaps a ctl reset never raises a request
  logic        frame_ok;
  logic        request_toggle;
  logic [15:0] command_hold;
  logic [31:0] data_hold;
  logic        command_done;
  logic        data_done;

  assign command_done = bit_count == 6'(COMMAND_BITS - 1);
  assign data_done    = bit_count == 6'(WRITE_BITS - 1);

  always_ff @(posedge clk_sck or posedge rst_ctl) begin
    if (rst_ctl) begin
      frame_ok       <= 1'b0;
      request_toggle <= 1'b0;
      command_hold   <= '0;
      data_hold      <= '0;
    end else begin
      if (bit_count == '0) frame_ok <= 1'b1;

      if (command_done) begin
        command_hold <= {shift_in[14:0], spi_mosi};
        if (frame_ok && shift_in[14]) request_toggle <= ~request_toggle;
      end

      if (data_done) begin
        data_hold <= {shift_in, spi_mosi};
        if (frame_ok && !command_hold[15]) request_toggle <= ~request_toggle;
      end
    end
  end

  // read data out on the falling edge; the bit on the pin is a separate
  // flop so that it is placed in the output register of the SPI_MISO cell

  logic [31:0] read_hold;
  logic        out_clear;
  /* verilator lint_off PROCASSINIT */
  logic [30:0] shift_out = '0;
  (* syn_useioff *) logic miso_bit = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign out_clear = spi_cs_n || rst_ctl;

  always_ff @(negedge clk_sck or posedge out_clear) begin
    if (out_clear) begin
      miso_bit  <= 1'b0;
      shift_out <= '0;
    end else if (bit_count == 6'(READ_START)) begin
      {miso_bit, shift_out} <= (frame_ok && command_hold[15]) ? read_hold : '0;
    end else begin
      {miso_bit, shift_out} <= {shift_out, 1'b0};
    end
  end

  assign spi_miso    = miso_bit;
  assign spi_miso_oe = !spi_cs_n;

  // ctl side

  logic request_sync;
  logic request_seen;
  logic request;

  cdc_sync u_request (.clk(clk_ctl), .rst(rst_ctl), .d(request_toggle), .q(request_sync));

  assign request = request_sync != request_seen;

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      request_seen   <= 1'b0;
      bus_write      <= 1'b0;
      bus_read       <= 1'b0;
      bus_address    <= '0;
      bus_write_data <= '0;
      read_hold      <= '0;
    end else begin
      request_seen <= request_sync;
      bus_write    <= request && !command_hold[15];
      bus_read     <= request && command_hold[15];
      if (request) begin
        bus_address    <= command_hold[14:0];
        bus_write_data <= data_hold;
      end
      if (bus_read_valid) read_hold <= bus_read_data;
    end
  end

endmodule
