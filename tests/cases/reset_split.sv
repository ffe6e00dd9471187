module reset_split #(
  parameter bit CAPTURE    = 1'b0,
  parameter int DEST_RESET = 0,
  parameter bit SYNC       = 1'b0,
  parameter int READER     = 0
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       hold,
  input  logic       go,
  output logic [3:0] count,
  output logic [3:0] total,
  output logic       synced,
  output logic [1:0] read
);

  // two resets on one clock, the second also asserted by a flop of the first
  logic rst_main;
  logic request;
  logic rst_side;

  reset_sync u_main (.clk(clk), .rst_in(!reset_n), .rst_out(rst_main));

  always_ff @(posedge clk or posedge rst_main) begin
    if (rst_main) request <= 1'b1;
    else          request <= hold;
  end

  reset_sync u_side (.clk(clk), .rst_in(request), .rst_out(rst_side));

  // a pulse of the side domain, cleared asynchronously with it
  logic done;

  always_ff @(posedge clk or posedge rst_side) begin
    if (rst_side) done <= 1'b0;
    else          done <= go;
  end

  // reset of the counters: rst_main, or also the side reset through an OR
  // (with an inverted running flag, as in eth_cdc_fifo), or a gated side reset
  logic running;
  logic rst_count;

  always_ff @(posedge clk or posedge rst_side) begin
    if (rst_side) running <= 1'b0;
    else          running <= 1'b1;
  end

  always_comb begin
    case (DEST_RESET)
      1:       rst_count = rst_main || !running;
      2:       rst_count = rst_main || (!running && hold);
      default: rst_count = rst_main;
    endcase
  end

  // main-domain state taking the pulse, directly or through one capture flop
  logic done_main;

  if (CAPTURE) begin : g_capture
    logic done_q;

    always_ff @(posedge clk or posedge rst_main) begin
      if (rst_main) done_q <= 1'b0;
      else          done_q <= done;
    end

    assign done_main = done_q;
  end else begin : g_direct
    assign done_main = done;
  end

  always_ff @(posedge clk or posedge rst_count) begin
    if (rst_count) begin
      count <= '0;
      total <= '0;
    end else if (done_main) begin
      count <= count + 1'b1;
      total <= total + 4'd3;
    end
  end

  // a synchronizer stage of the main domain taking the pulse beside the counters
  if (SYNC) begin : g_sync
    (* async_reg = "true" *) logic done_meta;

    always_ff @(posedge clk or posedge rst_main) begin
      if (rst_main) done_meta <= 1'b0;
      else          done_meta <= !done;
    end

    assign synced = done_meta;
  end else begin : g_no_sync
    assign synced = 1'b0;
  end

  // a counter of READER bits in another module taking the pulse
  if (READER > 0) begin : g_reader
    reset_reader #(.WIDTH(READER)) u_reader (
      .clk(clk), .rst(rst_main), .pulse(done), .count(read[READER-1:0])
    );
  end

  if (READER < 2) begin : g_read_rest
    assign read[1:READER] = '0;
  end

endmodule
