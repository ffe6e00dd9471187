`timescale 1ps / 1ps

// Host microcontroller: SPI mode 0 at 25 MHz with the minimum CS_N high time
// (80 ns) and lead time (20 ns) of the interface specification. MISO is
// checked for a known level at every sampling edge while CS_N is low.
// Transfers run in one process, in the order they were asked for.
module spi_host (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  real half_ns = 20.0;
  real lead_ns = 20.0;
  real gap_ns = 80.0;
  real last_rise = -1.0e12;
  int  unknown_miso = 0;

  typedef struct {
    bit          read;
    logic [14:0] address;
    logic [31:0] data;
    int          stop_after;
    int          extra_bits;
    int          ticket;
  } request_t;

  request_t    requests[$];
  logic [31:0] replies[int];
  int          asked = 0;
  int          done = 0;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    forever begin
      request_t    request;
      logic [63:0] frame;
      logic [31:0] data_in;
      int          bits;
      wait (requests.size() != 0);
      request = requests.pop_front();
      bits = (request.read ? 56 : 48) + request.extra_bits;
      frame = request.read ? {1'b1, request.address, 40'h0, 8'hFF}
                           : {1'b0, request.address, request.data, 16'hFFFF};
      data_in = '0;
      if ($realtime - last_rise < gap_ns * 1000.0) #(gap_ns * 1000.0 - ($realtime - last_rise));
      cs_n = 1'b0;
      mosi = frame[63];
      #(lead_ns * 1000.0);
      for (int i = 0; i < bits; i++) begin
        if (request.stop_after >= 0 && i == request.stop_after) break;
        sck = 1'b1;
        if (request.read && i >= 24 && i < 56) data_in = {data_in[30:0], miso};
        if (miso !== 1'b0 && miso !== 1'b1) unknown_miso++;
        #(half_ns * 1000.0);
        sck = 1'b0;
        if (i < 63) mosi = frame[62 - i];
        if (i < bits - 1) #(half_ns * 1000.0);
      end
      cs_n = 1'b1;
      mosi = 1'b0;
      last_rise = $realtime;
      replies[request.ticket] = data_in;
      done++;
    end
  end

  // One transfer. `stop_after` cuts it short by raising CS_N after that many
  // bits, a negative value sends every bit. `extra_bits` ones follow the
  // frame, which the image must ignore.
  task automatic transfer(input bit read, input logic [14:0] address,
                          input logic [31:0] data_out, output logic [31:0] data_in,
                          input int stop_after = -1, input int extra_bits = 0);
    int ticket;
    ticket = ++asked;
    requests.push_back('{read, address, data_out, stop_after, extra_bits, ticket});
    wait (replies.exists(ticket));
    data_in = replies[ticket];
    replies.delete(ticket);
  endtask

  task automatic write(input logic [14:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b0, address, data, unused);
  endtask

  task automatic read(input logic [14:0] address, output logic [31:0] data);
    transfer(1'b1, address, 32'h0, data);
  endtask

endmodule
