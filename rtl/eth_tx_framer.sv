module eth_tx_framer
  import lamp_pkg::STATUS_WORDS;
(
  input  logic         clk_tx,
  input  logic         rst_tx,

  input  logic         link_good,
  input  logic         config_valid,
  input  logic [47:0]  local_mac,
  input  logic [31:0]  local_ip,
  input  logic [47:0]  dest_mac,
  input  logic [31:0]  dest_ip,
  input  logic [15:0]  src_port,
  input  logic [15:0]  dst_port,
  output logic         tx_up,
  output logic         link_ok,

  // object list
  input  logic         obj_avail,
  input  logic [7:0]   obj_words,
  input  logic         obj_last,
  input  logic         obj_complete,
  input  logic         obj_more,
  output logic         obj_start,
  output logic         obj_done,
  input  logic         obj_rd_valid,
  input  logic [63:0]  obj_rd_data,

  // status, the payload words in the status memory, read two clocks after
  // rd_index, held until status_done
  input  logic         status_req,
  input  logic [63:0]  status_rd_data,
  output logic         status_done,
  output logic         status_unsent,

  // ARP replies
  input  logic         arp_empty,
  input  logic [79:0]  arp_request,
  output logic         arp_pop,
  output logic         arp_discard,

  // raw window
  input  logic         raw_avail,
  input  logic [7:0]   raw_words,
  output logic         raw_start,
  output logic         raw_done,
  input  logic         raw_rd_valid,
  input  logic [63:0]  raw_rd_data,

  // payload word request, data returns with the source's valid
  output logic         rd_req,
  output logic [7:0]   rd_index,

  output logic [7:0]   tx_data,
  output logic         tx_en,
  output logic         ev_datagram,
  output logic         ev_list_sent,
  output logic         ev_complete_sent
);

  localparam logic [15:0] IP_HEADER_SUM = 16'h4500 + 16'h4000 + 16'h4011;
  localparam int          MIN_FRAME     = 60;
  localparam int          HEADER_BYTES  = 42;
  localparam int          PREP_CLOCKS   = 7;
  localparam int          GAP_CLOCKS    = 12 - PREP_CLOCKS - 1;

  typedef enum logic [1:0] {K_OBJ, K_STATUS, K_ARP, K_RAW} kind_t;
  typedef enum logic [2:0] {S_IDLE, S_PREP, S_PRE, S_HDR, S_PAY, S_PAD, S_FCS} state_t;

  // transmit domain up, and the link usable
  logic [4:0] up_count;

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      up_count <= '0;
      tx_up    <= 1'b0;
      link_ok  <= 1'b0;
    end else begin
      if (up_count != '1) up_count <= up_count + 1'b1;
      tx_up   <= up_count == '1;
      link_ok <= tx_up && config_valid && link_good;
    end
  end

  // arbitration at datagram boundaries
  state_t state;
  kind_t  kind;
  logic   status_pending;
  logic   can_pick;
  logic   can_pick_other;
  logic   pick_status;
  logic   pick_arp;
  logic [3:0] gap;
  logic   gap_done;

  logic arp_ready;
  logic arp_idle;

  // the object buffer takes some clocks from one datagram's done to the
  // next one's avail, and a boundary in that time stays with the list
  assign can_pick       = state == S_IDLE && gap_done && link_ok;
  assign can_pick_other = can_pick && !obj_avail && !obj_more;
  assign obj_start      = can_pick && obj_avail;
  assign pick_status    = can_pick_other && status_pending;
  assign pick_arp       = can_pick_other && !status_pending && arp_ready;
  assign raw_start      = can_pick_other && !status_pending && arp_idle && raw_avail;

  // The FIFO is popped a clock after the pick, and never in two clocks
  // running. Its empty flag enters through one flop, because a receive
  // reset clears the FIFO's read side in any clock, and the ready flag then
  // skips the clock of a pop and the two after, when that copy is not yet
  // current. This also keeps the FIFO's compare out of the pick logic. ARP
  // requests that cannot be answered while the link is down are dropped, at
  // most one in 16 clocks so that each drop reaches ctl as its own pulse.
  logic [3:0] discard_wait;
  logic       discard_now;
  logic       arp_empty_q;
  logic       arp_pop_q;

  assign discard_now = state == S_IDLE && !link_ok && arp_ready && discard_wait == '0;

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      arp_ready    <= 1'b0;
      arp_idle     <= 1'b1;
      arp_empty_q  <= 1'b1;
      arp_pop_q    <= 1'b0;
      arp_pop      <= 1'b0;
      arp_discard  <= 1'b0;
      discard_wait <= '0;
    end else begin
      arp_empty_q <= arp_empty;
      arp_ready   <= !arp_empty_q && !arp_pop && !arp_pop_q && !pick_arp && !discard_now;
      arp_idle    <= arp_empty_q;
      arp_pop     <= pick_arp || discard_now;
      arp_pop_q   <= arp_pop;
      arp_discard <= discard_now;
      if (discard_now) discard_wait <= '1;
      else if (discard_wait != '0) discard_wait <= discard_wait - 1'b1;
    end
  end

  // framing
  logic [7:0]   words;
  logic         last;
  logic         complete;
  logic [5:0]   step;
  logic [15:0]  ip_length;
  logic [15:0]  udp_length;
  logic [15:0]  ident;
  logic [31:0]  source_ip;
  logic [31:0]  target_ip;
  logic [16:0]  length_sum;
  logic [16:0]  source_sum;
  logic [16:0]  target_sum;
  logic [17:0]  sum_length;
  logic [17:0]  address_sum;
  logic [19:0]  sum_all;
  logic [16:0]  sum_fold;
  logic [15:0]  checksum;
  logic [47:0]  arp_mac;
  logic [31:0]  arp_ip;
  logic [HEADER_BYTES*8-1:0] header;
  logic [63:0]  word_shift;
  logic [63:0]  word_next;
  logic [2:0]   byte_in_word;
  logic [7:0]   words_left;
  logic [7:0]   to_request;
  logic         more_words;
  logic [5:0]   frame_bytes;
  logic         short_frame;

  // output stage A
  logic [7:0]   a_byte;
  logic         a_en;
  logic         a_crc_init;
  logic         a_crc_en;
  logic         a_fcs;
  logic [1:0]   a_fcs_index;
  logic         a_last;

  // payload words
  logic         word_valid;
  logic [63:0]  word_in;
  logic         status_valid;
  logic         status_read;

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      status_read  <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      status_read  <= rd_req && kind == K_STATUS;
      status_valid <= status_read;
    end
  end

  always_comb begin
    case (kind)
      K_OBJ:   begin word_valid = obj_rd_valid; word_in = obj_rd_data; end
      K_RAW:   begin word_valid = raw_rd_valid; word_in = raw_rd_data; end
      default: begin word_valid = status_valid; word_in = status_rd_data; end
    endcase
  end

  always_ff @(posedge clk_tx) begin
    if (word_valid) word_next <= word_in;
  end

  // Each state's last clock is flagged one clock ahead (step_last,
  // word_end, final_word, short_frame) to keep the state logic shallow.
  logic step_last;
  logic word_end;
  logic final_word;
  logic has_words;
  logic load_word;
  logic first_request;
  logic request;

  assign request = first_request || (load_word && more_words);

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      state          <= S_IDLE;
      kind           <= K_OBJ;
      gap            <= '1;
      gap_done       <= 1'b1;
      status_pending <= 1'b0;
      words          <= '0;
      last           <= 1'b0;
      complete       <= 1'b0;
      step           <= '0;
      step_last      <= 1'b0;
      ip_length      <= '0;
      udp_length     <= '0;
      source_ip      <= '0;
      target_ip      <= '0;
      length_sum     <= '0;
      source_sum     <= '0;
      target_sum     <= '0;
      sum_length     <= '0;
      address_sum    <= '0;
      sum_all        <= '0;
      sum_fold       <= '0;
      checksum       <= '0;
      header         <= '0;
      word_shift     <= '0;
      ident          <= '0;
      byte_in_word   <= '0;
      word_end       <= 1'b0;
      has_words      <= 1'b0;
      load_word      <= 1'b0;
      first_request  <= 1'b0;
      words_left     <= '0;
      final_word     <= 1'b0;
      to_request     <= '0;
      more_words     <= 1'b0;
      frame_bytes    <= '0;
      short_frame    <= 1'b1;
      rd_req         <= 1'b0;
      rd_index       <= '0;
      obj_done       <= 1'b0;
      raw_done       <= 1'b0;
      status_done    <= 1'b0;
      status_unsent  <= 1'b0;
      a_byte         <= '0;
      a_en           <= 1'b0;
      a_crc_init     <= 1'b0;
      a_crc_en       <= 1'b0;
      a_fcs          <= 1'b0;
      a_fcs_index    <= '0;
      a_last         <= 1'b0;
    end else begin
      obj_done    <= 1'b0;
      raw_done    <= 1'b0;
      status_done <= 1'b0;
      a_byte      <= '0;
      a_en        <= 1'b0;
      a_crc_init  <= 1'b0;
      a_crc_en    <= 1'b0;
      a_fcs       <= 1'b0;
      a_last      <= 1'b0;
      more_words  <= to_request != '0;
      final_word  <= words_left == 8'd1;
      step        <= step + 1'b1;
      step_last   <= 1'b0;
      load_word   <= (state == S_HDR && step == 6'(HEADER_BYTES - 2) && has_words)
                  || (state == S_PAY && byte_in_word == 3'd6 && !final_word);

      if (status_req && tx_up) status_pending <= 1'b1;

      // payload words are requested one ahead into the prefetch register
      first_request <= state == S_PREP && step == 6'd1 && words != '0;
      rd_req        <= request;
      if (state == S_IDLE) rd_index <= '1;
      else if (request) rd_index <= rd_index + 1'b1;
      if (state == S_PREP && step == 6'd1) to_request <= words;
      else if (request) to_request <= to_request - 1'b1;
      if (load_word) word_shift <= word_next;

      case (state)
        S_IDLE: begin
          step <= '0;
          if (gap != '1) gap <= gap + 1'b1;
          gap_done <= gap >= 4'(GAP_CLOCKS - 1);
          if (!link_ok && status_pending) begin
            status_pending <= 1'b0;
            status_done    <= 1'b1;
            status_unsent  <= 1'b1;
          end
          if (obj_start || pick_status || pick_arp || raw_start) begin
            state    <= S_PREP;
            gap_done <= 1'b0;
          end
          if (obj_start)        kind <= K_OBJ;
          else if (pick_status) kind <= K_STATUS;
          else if (pick_arp)    kind <= K_ARP;
          else if (raw_start)   kind <= K_RAW;
        end

        // lengths and header checksum, then the header is loaded
        S_PREP: begin
          step_last <= step == 6'(PREP_CLOCKS - 2);
          case (step)
            6'd0: begin
              case (kind)
                K_OBJ:    words <= obj_words;
                K_STATUS: words <= 8'(STATUS_WORDS);
                K_RAW:    words <= raw_words;
                default:  words <= '0;
              endcase
              last      <= kind == K_OBJ && obj_last;
              complete  <= obj_complete;
              source_ip <= local_ip;
              target_ip <= dest_ip;
            end
            6'd1: begin
              ip_length  <= 16'd28 + {5'b0, words, 3'b0};
              udp_length <= 16'd8 + {5'b0, words, 3'b0};
              length_sum <= 17'(IP_HEADER_SUM) + 17'd28 + {6'b0, words, 3'b0};
              source_sum <= {1'b0, source_ip[31:16]} + {1'b0, source_ip[15:0]};
              target_sum <= {1'b0, target_ip[31:16]} + {1'b0, target_ip[15:0]};
              has_words  <= words != '0;
            end
            6'd2: begin
              sum_length  <= {1'b0, length_sum} + {2'b0, ident};
              address_sum <= {1'b0, source_sum} + {1'b0, target_sum};
            end
            6'd3: sum_all    <= {2'b0, sum_length} + {2'b0, address_sum};
            6'd4: sum_fold   <= {1'b0, sum_all[15:0]} + {13'b0, sum_all[19:16]};
            6'd5: checksum   <= ~(sum_fold[15:0] + {15'b0, sum_fold[16]});
            default: ;
          endcase
          if (step_last) begin
            state <= S_PRE;
            step  <= '0;
            if (kind == K_ARP)
              header <= {arp_mac, local_mac, 16'h0806, 16'h0001, 16'h0800, 8'd6, 8'd4,
                         16'h0002, local_mac, local_ip, arp_mac, arp_ip};
            else
              header <= {dest_mac, local_mac, 16'h0800, 8'h45, 8'h00, ip_length, ident,
                         16'h4000, 8'd64, 8'd17, checksum, source_ip, target_ip,
                         src_port, dst_port, udp_length, 16'h0000};
          end
        end

        S_PRE: begin
          a_en      <= 1'b1;
          a_byte    <= step_last ? 8'hD5 : 8'h55;
          step_last <= step == 6'd6;
          if (step_last) begin
            a_crc_init  <= 1'b1;
            state       <= S_HDR;
            step        <= '0;
            frame_bytes <= '0;
            short_frame <= 1'b1;
          end
        end

        S_HDR: begin
          a_en        <= 1'b1;
          a_crc_en    <= 1'b1;
          a_byte      <= header[HEADER_BYTES*8-1 -: 8];
          header      <= header << 8;
          frame_bytes <= frame_bytes + 1'b1;
          short_frame <= frame_bytes < 6'(MIN_FRAME - 2);
          step_last   <= step == 6'(HEADER_BYTES - 2);
          if (step_last) begin
            step <= '0;
            if (has_words) begin
              state        <= S_PAY;
              byte_in_word <= '0;
              word_end     <= 1'b0;
              words_left   <= words;
            end else if (short_frame) begin
              state <= S_PAD;
            end else begin
              state <= S_FCS;
            end
          end
        end

        S_PAY: begin
          a_en         <= 1'b1;
          a_crc_en     <= 1'b1;
          a_byte       <= word_shift[7:0];
          if (!load_word) word_shift <= word_shift >> 8;
          byte_in_word <= byte_in_word + 1'b1;
          word_end     <= byte_in_word == 3'd6;
          if (frame_bytes != '1) frame_bytes <= frame_bytes + 1'b1;
          short_frame <= frame_bytes < 6'(MIN_FRAME - 2);
          if (word_end) begin
            words_left <= words_left - 1'b1;
            if (final_word) begin
              if (short_frame) state <= S_PAD;
              else state <= S_FCS;
              step  <= '0;
            end
          end
        end

        S_PAD: begin
          a_en        <= 1'b1;
          a_crc_en    <= 1'b1;
          frame_bytes <= frame_bytes + 1'b1;
          short_frame <= frame_bytes < 6'(MIN_FRAME - 2);
          step        <= '0;
          if (!short_frame) state <= S_FCS;
        end

        S_FCS: begin
          a_en        <= 1'b1;
          a_fcs       <= 1'b1;
          a_fcs_index <= step[1:0];
          step_last   <= step == 6'd2;
          if (step_last) begin
            a_last   <= 1'b1;
            state    <= S_IDLE;
            gap      <= '0;
            gap_done <= 1'b0;
            if (kind != K_ARP) ident <= ident + 1'b1;
            case (kind)
              K_OBJ:    obj_done <= 1'b1;
              K_RAW:    raw_done <= 1'b1;
              K_STATUS: begin
                status_pending <= 1'b0;
                status_done    <= 1'b1;
                status_unsent  <= 1'b0;
              end
              default: ;
            endcase
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_tx) begin
    if (arp_pop) begin
      arp_mac <= arp_request[79:32];
      arp_ip  <= arp_request[31:0];
    end
  end

  // output stage B with the frame check sequence
  logic [31:0] crc;
  logic [31:0] crc_next;

  crc32 u_crc (.crc_in(crc), .data(a_byte), .crc_out(crc_next));

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      crc          <= '1;
      tx_data      <= '0;
      tx_en        <= 1'b0;
      ev_datagram  <= 1'b0;
      ev_list_sent <= 1'b0;
      ev_complete_sent <= 1'b0;
    end else begin
      if (a_crc_init) crc <= '1;
      else if (a_crc_en) crc <= crc_next;
      tx_data      <= a_fcs ? ~crc[8*a_fcs_index +: 8] : a_byte;
      tx_en        <= a_en;
      ev_datagram  <= a_last && kind != K_ARP;
      ev_list_sent <= a_last && kind == K_OBJ && last;
      ev_complete_sent <= a_last && kind == K_OBJ && last && complete;
    end
  end

endmodule
