module dgram_buffer (
  input  logic        clk_pix,
  input  logic        rst_pix,
  input  logic        clk_tx,
  input  logic        rst_tx,
  input  logic        clk_ctl,
  input  logic        rst_ctl,

  // write port, pix
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  input  logic        wr_commit,
  output logic [11:0] free_words,
  output logic        wr_ready,

  // read side, tx
  input  logic        link_ok,
  output logic        avail,
  output logic [7:0]  avail_words,
  output logic        avail_last,
  output logic        avail_complete,
  output logic        more,
  input  logic        start,
  input  logic        done,
  input  logic        rd_req,
  input  logic [7:0]  rd_index,
  output logic        rd_valid,
  output logic [63:0] rd_data,

  // dropped datagrams, ctl
  output logic        ev_dropped,
  output logic [4:0]  dropped_records
);

  localparam int ADDR_W = 10;
  localparam int PTR_W  = ADDR_W + 1;
  localparam int CNT_W  = 9;
  localparam int DEPTH  = 1 << ADDR_W;
  localparam int MAX_RECORDS = 22;

  // read port
  logic [ADDR_W-1:0] rd_addr;
  logic              addr_valid;
  logic              addr_for_framer;
  logic              mem_valid;
  logic              mem_for_framer;

  // crossing signals
  logic             wr_hold;
  logic [PTR_W-1:0] rd_pub_gray;
  logic [CNT_W-1:0] commit_gray;
  logic [CNT_W-1:0] taken_gray;
  logic [4:0]       taken_records;
  logic             tx_accepting;

  // write side
  logic ptr_rst;
  logic pix_rst_seen;

  // The write side is reset only by the read side's hold, never by rst_pix
  // directly, so the commit count cannot jump while a datagram is on the wire.
  reset_sync u_ptr_rst (.clk(clk_pix), .rst_in(wr_hold), .rst_out(ptr_rst));

  cdc_sync #(.RESET_VALUE(1'b1)) u_pix_rst_seen (
    .clk(clk_pix), .rst(ptr_rst), .d(rst_pix), .q(pix_rst_seen)
  );

  logic [PTR_W-1:0] rd_gray_pix;
  logic             tx_ready_pix;

  cdc_sync #(.WIDTH(PTR_W)) u_rd_ptr (.clk(clk_pix), .rst(ptr_rst), .d(rd_pub_gray), .q(rd_gray_pix));
  cdc_sync u_tx_ready (.clk(clk_pix), .rst(ptr_rst), .d(tx_accepting), .q(tx_ready_pix));

  // open once after the hold is released, closed for good by a pixel reset
  logic open;
  logic closed;
  logic accept_ok;

  always_ff @(posedge clk_pix or posedge ptr_rst) begin
    if (ptr_rst) begin
      open   <= 1'b0;
      closed <= 1'b0;
    end else begin
      if (pix_rst_seen) open <= 1'b0;
      else if (!closed) open <= 1'b1;
      if (pix_rst_seen && open) closed <= 1'b1;
    end
  end

  assign accept_ok = open && !pix_rst_seen;
  assign wr_ready  = accept_ok && tx_ready_pix;

  // input stage
  logic        in_en;
  logic        in_commit;
  logic [63:0] in_data;

  always_ff @(posedge clk_pix or posedge ptr_rst) begin
    if (ptr_rst) begin
      in_en     <= 1'b0;
      in_commit <= 1'b0;
    end else begin
      in_en     <= wr_en;
      in_commit <= wr_commit;
    end
  end

  always_ff @(posedge clk_pix) in_data <= wr_data;

  // read pointer seen from pix
  logic [PTR_W-1:0] rd_bin_pix;

  always_ff @(posedge clk_pix or posedge ptr_rst) begin
    if (ptr_rst) rd_bin_pix <= '0;
    else for (int i = 0; i < PTR_W; i++) rd_bin_pix[i] <= ^(rd_gray_pix >> i);
  end

  // datagram assembly
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] commit_ptr;
  logic [CNT_W-1:0] commit_count;
  logic [CNT_W-1:0] commit_pipe;
  logic [7:0]       dgram_words;
  logic [15:0]      dgram_records;
  logic             torn;
  logic [PTR_W-1:0] used_words;
  logic             full;
  logic             dgram_ok;
  logic [8:0]       words_total;

  assign used_words  = wr_ptr - rd_bin_pix;
  assign full        = used_words[ADDR_W];
  assign words_total = {1'b0, dgram_words} + 1'b1;
  assign dgram_ok    = !torn && !full && dgram_records <= 16'(MAX_RECORDS)
                    && words_total == 9'd4 + {dgram_records[5:0], 3'b0};

  always_ff @(posedge clk_pix or posedge ptr_rst) begin
    if (ptr_rst) begin
      wr_ptr        <= '0;
      commit_ptr    <= '0;
      commit_count  <= '0;
      commit_pipe   <= '0;
      commit_gray   <= '0;
      dgram_words   <= '0;
      dgram_records <= '0;
      torn          <= 1'b0;
      free_words    <= '0;
    end else begin
      if (in_en && accept_ok) begin
        if (!full) wr_ptr <= wr_ptr + 1'b1;
        else       torn   <= 1'b1;
        if (dgram_words != 8'hFF) dgram_words <= dgram_words + 1'b1;
        if (dgram_words == 8'd1) dgram_records <= in_data[15:0];

        // a datagram that is torn or does not match its own header is rolled back
        if (in_commit) begin
          dgram_words   <= '0;
          dgram_records <= '0;
          torn          <= 1'b0;
          if (dgram_ok) begin
            commit_ptr   <= wr_ptr + 1'b1;
            commit_count <= commit_count + 1'b1;
          end else begin
            wr_ptr <= commit_ptr;
          end
        end
      end

      // publish two clocks late, so a commit taken in the clock that rst_pix
      // arrives is held back once the synchronized reset is seen
      commit_pipe <= commit_count;
      if (accept_ok) commit_gray <= commit_pipe ^ (commit_pipe >> 1);

      // the word in the input stage is counted already, which makes up for
      // the flop that takes the count into the list writer
      free_words <= 12'(DEPTH) - {1'b0, used_words} - 12'(in_en && accept_ok && !full);
    end
  end

  // Every commit taken, published or not, with the records of the last one.
  // A commit held back by the closing is counted from these at the drain.
  always_ff @(posedge clk_pix or posedge ptr_rst) begin
    if (ptr_rst) begin
      taken_gray    <= '0;
      taken_records <= '0;
    end else begin
      taken_gray <= commit_count ^ (commit_count >> 1);
      if (in_en && accept_ok && in_commit && dgram_ok) taken_records <= dgram_records[4:0];
    end
  end

  eth_ram #(.ADDR_W(ADDR_W), .WIDTH(64)) u_ram (
    .wr_clk (clk_pix),
    .wr_en  (in_en && accept_ok && !full),
    .wr_addr(wr_ptr[ADDR_W-1:0]),
    .wr_data(in_data),
    .rd_clk (clk_tx),
    .rd_en  (addr_valid),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  // read side
  logic rst_buf;

  reset_sync u_rst_buf (.clk(clk_tx), .rst_in(rst_ctl), .rst_out(rst_buf));

  logic             pix_rst_tx;
  logic             tx_rst_seen;
  logic             link_ok_buf;
  logic [CNT_W-1:0] commit_gray_tx;
  logic [CNT_W-1:0] commit_count_tx;
  logic [CNT_W-1:0] taken_gray_tx;
  logic [CNT_W-1:0] taken_count_tx;

  cdc_sync #(.RESET_VALUE(1'b1)) u_pix_rst_tx (.clk(clk_tx), .rst(rst_buf), .d(rst_pix), .q(pix_rst_tx));
  cdc_sync #(.RESET_VALUE(1'b1)) u_tx_rst (.clk(clk_tx), .rst(rst_buf), .d(rst_tx), .q(tx_rst_seen));
  cdc_sync u_link_ok (.clk(clk_tx), .rst(rst_buf), .d(link_ok), .q(link_ok_buf));
  cdc_sync #(.WIDTH(CNT_W)) u_commit (.clk(clk_tx), .rst(rst_buf), .d(commit_gray), .q(commit_gray_tx));
  cdc_sync #(.WIDTH(CNT_W)) u_taken (.clk(clk_tx), .rst(rst_buf), .d(taken_gray), .q(taken_gray_tx));

  always_ff @(posedge clk_tx or posedge rst_buf) begin
    if (rst_buf) begin
      commit_count_tx <= '0;
      taken_count_tx  <= '0;
    end else begin
      for (int i = 0; i < CNT_W; i++) commit_count_tx[i] <= ^(commit_gray_tx >> i);
      for (int i = 0; i < CNT_W; i++) taken_count_tx[i] <= ^(taken_gray_tx >> i);
    end
  end

  typedef enum logic [1:0] {M_HOLD, M_RUN, M_DRAIN} mode_t;
  typedef enum logic [2:0] {D_IDLE, D_PEEK, D_READY, D_SEND, D_DROP, D_LOST, D_NEXT} dgram_state_t;

  mode_t            mode;
  dgram_state_t     dstate;
  logic [4:0]       settle;
  logic             settled;
  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W-1:0] rd_pub;
  logic [CNT_W-1:0] read_count;
  logic [4:0]       records;
  logic             last_flag;
  logic             complete_flag;
  logic             pending;
  logic             drained;
  logic             lost_counted;
  logic             start_q;
  logic             done_q;
  logic             counts_differ;
  logic             drop_now;
  logic             peek_req;
  logic             event_ready;
  logic             word_valid;
  logic             word_for_framer;

  assign drop_now = mode == M_DRAIN || !link_ok_buf;
  assign peek_req = dstate == D_IDLE && mode != M_HOLD && pending;

  assign avail_last     = last_flag;
  assign avail_complete = complete_flag;

  always_ff @(posedge clk_tx or posedge rst_buf) begin
    if (rst_buf) begin
      mode         <= M_HOLD;
      dstate       <= D_IDLE;
      wr_hold      <= 1'b1;
      settle       <= '0;
      settled      <= 1'b0;
      rd_ptr       <= '0;
      rd_pub       <= '0;
      rd_pub_gray  <= '0;
      read_count   <= '0;
      records      <= '0;
      last_flag    <= 1'b0;
      complete_flag <= 1'b0;
      pending      <= 1'b0;
      drained      <= 1'b0;
      lost_counted <= 1'b0;
      start_q      <= 1'b0;
      done_q       <= 1'b0;
      counts_differ <= 1'b0;
      avail        <= 1'b0;
      more         <= 1'b0;
      avail_words  <= '0;
      tx_accepting <= 1'b0;
    end else begin
      tx_accepting <= mode == M_RUN && link_ok_buf && !tx_rst_seen;
      avail        <= dstate == D_READY && mode == M_RUN && !drop_now;
      start_q      <= start;
      done_q       <= done;
      pending      <= commit_count_tx != read_count;
      counts_differ <= taken_count_tx != commit_count_tx;
      settled      <= settle == '1;
      if (settle != '1) settle <= settle + 1'b1;
      drained      <= dstate == D_IDLE && !pending;

      // a committed datagram is on its way to avail, so the framer keeps
      // the boundary for it
      case (dstate)
        D_PEEK, D_READY: more <= 1'b1;
        D_SEND:          more <= commit_count_tx != read_count + 1'b1;
        D_IDLE, D_NEXT:  more <= commit_count_tx != read_count;
        default:         more <= 1'b0;
      endcase
      if (mode != M_RUN || drop_now) more <= 1'b0;

      // the published read pointer steps by one so that its Gray code
      // changes one bit at a time
      if (rd_pub != rd_ptr) rd_pub <= rd_pub + 1'b1;
      rd_pub_gray <= rd_pub ^ (rd_pub >> 1);

      case (dstate)
        D_IDLE: if (peek_req) dstate <= D_PEEK;

        D_PEEK: if (word_valid && !word_for_framer) begin
          records     <= rd_data[4:0];
          avail_words <= 8'd4 + {rd_data[4:0], 3'b0};
          last_flag   <= rd_data[32];
          complete_flag <= !rd_data[35];
          dstate      <= D_READY;
        end

        // avail and start are registered, so a datagram is dropped only
        // after avail has been low for a clock and a start never meets a drop
        D_READY: begin
          if (start_q) dstate <= D_SEND;
          else if (drop_now && !avail) dstate <= D_DROP;
        end

        // a datagram cut by a transmit reset is counted as dropped. done
        // comes from a flop that the transmit reset clears in any clock, so
        // only done_q takes it
        D_SEND: begin
          if (tx_rst_seen) dstate <= D_READY;
          else if (done_q) begin
            rd_ptr     <= rd_ptr + PTR_W'(avail_words);
            read_count <= read_count + 1'b1;
            dstate     <= D_NEXT;
          end
        end

        D_DROP: if (event_ready) begin
          rd_ptr     <= rd_ptr + PTR_W'(avail_words);
          read_count <= read_count + 1'b1;
          dstate     <= D_NEXT;
        end

        // a commit that never reached the read side, counted only
        D_LOST: if (event_ready) dstate <= D_NEXT;

        // one clock for pending to follow the new read count
        D_NEXT: dstate <= D_IDLE;

        default: dstate <= D_IDLE;
      endcase

      case (mode)
        M_HOLD: begin
          if (settled && !pix_rst_tx) begin
            mode    <= M_RUN;
            wr_hold <= 1'b0;
          end
        end

        M_RUN: if (pix_rst_tx) begin
          mode    <= M_DRAIN;
          settle  <= '0;
          settled <= 1'b0;
        end

        // The datagram on the wire finishes from intact memory and the rest
        // are dropped and counted. The settle time lets a last commit that
        // was already in flight from pix arrive before the buffer is cleared.
        // Commits are at least four pix clocks apart and the closing holds
        // back at most the last two clocks, so at most one commit is lost.
        M_DRAIN: begin
          if (settled && drained && dstate == D_IDLE && counts_differ && !lost_counted) begin
            dstate       <= D_LOST;
            records      <= taken_records;
            lost_counted <= 1'b1;
          end else if (settled && drained && dstate == D_IDLE) begin
            mode         <= M_HOLD;
            dstate       <= D_IDLE;
            settle       <= '0;
            settled      <= 1'b0;
            wr_hold      <= 1'b1;
            rd_ptr       <= '0;
            rd_pub       <= '0;
            rd_pub_gray  <= '0;
            read_count   <= '0;
            lost_counted <= 1'b0;
          end
        end

        default: mode <= M_HOLD;
      endcase
    end
  end

  // shared read port, three clocks from request to data
  always_ff @(posedge clk_tx) begin
    rd_addr <= dstate == D_SEND ? rd_ptr[ADDR_W-1:0] + ADDR_W'(rd_index)
                                : rd_ptr[ADDR_W-1:0] + 1'b1;
  end

  always_ff @(posedge clk_tx or posedge rst_buf) begin
    if (rst_buf) begin
      addr_valid      <= 1'b0;
      addr_for_framer <= 1'b0;
      mem_valid       <= 1'b0;
      mem_for_framer  <= 1'b0;
      word_valid      <= 1'b0;
      word_for_framer <= 1'b0;
    end else begin
      addr_valid      <= dstate == D_SEND ? rd_req : peek_req;
      addr_for_framer <= dstate == D_SEND;
      mem_valid       <= addr_valid;
      mem_for_framer  <= addr_for_framer;
      word_valid      <= mem_valid;
      word_for_framer <= mem_for_framer;
    end
  end

  assign rd_valid = word_valid && word_for_framer;

  // dropped datagram events
  /* verilator lint_off PINCONNECTEMPTY */
  eth_cdc_handshake #(.WIDTH(5)) u_drop_event (
    .src_clk  (clk_tx),
    .src_rst  (rst_ctl),
    .src_valid(dstate == D_DROP || dstate == D_LOST),
    .src_data (records),
    .src_ready(event_ready),
    .dst_clk  (clk_ctl),
    .dst_rst  (rst_ctl),
    .dst_pulse(ev_dropped),
    .dst_valid(),
    .dst_data (dropped_records)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
