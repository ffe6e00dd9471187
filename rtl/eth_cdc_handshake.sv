module eth_cdc_handshake #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_pulse,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // The channel is reset as a whole when either side is reset, so a request
  // is never left waiting for an acknowledge lost to a one-sided reset. With
  // src_valid tied high it re-sends continuously and carries a quasi-static
  // value.
  logic src_chan_rst;
  logic dst_chan_rst;
  logic chan_rst_in;

  assign chan_rst_in = src_rst | dst_rst;

  reset_sync u_src_rst (.clk(src_clk), .rst_in(chan_rst_in), .rst_out(src_chan_rst));
  reset_sync u_dst_rst (.clk(dst_clk), .rst_in(chan_rst_in), .rst_out(dst_chan_rst));

  // source side
  logic             req;
  logic             ack_sync;
  logic [WIDTH-1:0] held;

  assign src_ready = !src_chan_rst && (ack_sync == req);

  always_ff @(posedge src_clk or posedge src_chan_rst) begin
    if (src_chan_rst) req <= 1'b0;
    else if (src_valid && src_ready) req <= ~req;
  end

  // held is stable from the request toggle until the acknowledge returns
  always_ff @(posedge src_clk) begin
    if (src_valid && ack_sync == req) held <= src_data;
  end

  // destination side
  logic req_sync;
  logic ack;

  cdc_sync u_req (.clk(dst_clk), .rst(dst_chan_rst), .d(req), .q(req_sync));

  always_ff @(posedge dst_clk or posedge dst_chan_rst) begin
    if (dst_chan_rst) begin
      ack       <= 1'b0;
      dst_pulse <= 1'b0;
      dst_valid <= 1'b0;
      dst_data  <= RESET_VALUE;
    end else begin
      dst_pulse <= 1'b0;
      if (req_sync != ack) begin
        ack       <= req_sync;
        dst_pulse <= 1'b1;
        dst_valid <= 1'b1;
        dst_data  <= held;
      end
    end
  end

  cdc_sync u_ack (.clk(src_clk), .rst(src_chan_rst), .d(ack), .q(ack_sync));

endmodule
