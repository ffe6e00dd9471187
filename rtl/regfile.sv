module regfile
  import lamp_pkg::*;
#(
  parameter frame_cfg_t CFG_RESET = '0,
  parameter int         IRQ_BITS  = 12,
  parameter int         COUNTERS  = 15
) (
  input  logic              clk,
  input  logic              rst,

  // register bus
  input  logic              bus_write,
  input  logic              bus_read,
  input  logic [14:0]       bus_address,
  input  logic [31:0]       bus_write_data,
  output logic              bus_read_valid,
  output logic [31:0]       bus_read_data,

  // column table, read data one clock after the address
  output logic              column_write,
  output logic [11:0]       column_address,
  output logic [8:0]        column_write_data,
  input  logic [8:0]        column_read_data,

  // CONTROL
  output logic              enable,
  output logic              pix_reset,
  output logic              tx_reset,
  output logic              rx_reset,
  output logic              raw_arm,
  output logic              status_send,
  output logic              raw_refused,

  // STATUS
  input  logic [31:0]       status,

  // interrupts
  input  logic [IRQ_BITS-1:0] irq_set,
  output logic [IRQ_BITS-1:0] irq_status,
  output logic [IRQ_BITS-1:0] irq_enable,

  // counters 0x006 to 0x00F, then 0x040 to 0x044, and their increments
  input  logic [COUNTERS-1:0][10:0] increment,
  output logic [COUNTERS-1:0][31:0] counters,

  // frame configuration
  output frame_cfg_t        cfg,
  output logic              cfg_write,

  // network
  output logic [47:0]       local_mac,
  output logic [31:0]       local_ip,
  output logic [47:0]       dest_mac,
  output logic [31:0]       dest_ip,
  output logic [15:0]       src_port,
  output logic [15:0]       dst_port,

  // health timing in microseconds
  output logic [31:0]       status_period,
  output logic [31:0]       heartbeat_timeout,
  output logic [31:0]       frame_timeout,

  // MDIO
  output logic              mdio_start,
  output logic              mdio_read,
  output logic [4:0]        mdio_phy,
  output logic [4:0]        mdio_register,
  output logic [15:0]       mdio_write_data,
  input  logic              mdio_busy,
  input  logic [15:0]       mdio_read_data,

  // link poll
  output logic [4:0]        poll_phy,
  output logic              poll_enable,
  output logic              inband_enable,
  output logic [15:0]       poll_period,
  input  logic [31:0]       phy_link
);

  localparam logic [31:0] ID_VALUE      = 32'h4C4D_5044;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0001;

  localparam logic [14:0] A_ID                = 15'h000;
  localparam logic [14:0] A_VERSION           = 15'h001;
  localparam logic [14:0] A_CONTROL           = 15'h002;
  localparam logic [14:0] A_STATUS            = 15'h003;
  localparam logic [14:0] A_IRQ_STATUS        = 15'h004;
  localparam logic [14:0] A_IRQ_ENABLE        = 15'h005;
  localparam logic [14:0] A_COUNTERS          = 15'h006;
  localparam logic [14:0] A_ACTIVE_WIDTH      = 15'h010;
  localparam logic [14:0] A_ACTIVE_HEIGHT     = 15'h011;
  localparam logic [14:0] A_CFA_PHASE         = 15'h012;
  localparam logic [14:0] A_BLACK_LEVEL       = 15'h013;
  localparam logic [14:0] A_GAIN              = 15'h014;
  localparam logic [14:0] A_SHADE             = 15'h015;
  localparam logic [14:0] A_GRAD_GAIN         = 15'h016;
  localparam logic [14:0] A_CORE_THRESHOLD    = 15'h017;
  localparam logic [14:0] A_SAT_LEVEL         = 15'h018;
  localparam logic [14:0] A_HALO_FLOOR        = 15'h019;
  localparam logic [14:0] A_RED_THRESHOLD     = 15'h01A;
  localparam logic [14:0] A_MIN_HALO          = 15'h01B;
  localparam logic [14:0] A_BAND_TOP          = 15'h01C;
  localparam logic [14:0] A_BAND_BOTTOM       = 15'h01D;
  localparam logic [14:0] A_MAX_RECORDS       = 15'h01E;
  localparam logic [14:0] A_LIST_DEADLINE     = 15'h01F;
  localparam logic [14:0] A_LOCAL_MAC_HI      = 15'h020;
  localparam logic [14:0] A_LOCAL_MAC_LO      = 15'h021;
  localparam logic [14:0] A_LOCAL_IP          = 15'h022;
  localparam logic [14:0] A_DEST_MAC_HI       = 15'h023;
  localparam logic [14:0] A_DEST_MAC_LO       = 15'h024;
  localparam logic [14:0] A_DEST_IP           = 15'h025;
  localparam logic [14:0] A_UDP_PORTS         = 15'h026;
  localparam logic [14:0] A_STATUS_PERIOD     = 15'h027;
  localparam logic [14:0] A_HEARTBEAT_TIMEOUT = 15'h028;
  localparam logic [14:0] A_FRAME_TIMEOUT     = 15'h029;
  localparam logic [14:0] A_AMBER_WINDOW      = 15'h02A;
  localparam logic [14:0] A_FIT_THRESHOLD     = 15'h02B;
  localparam logic [14:0] A_RAW_X             = 15'h030;
  localparam logic [14:0] A_RAW_Y             = 15'h031;
  localparam logic [14:0] A_RAW_WIDTH         = 15'h032;
  localparam logic [14:0] A_RAW_HEIGHT        = 15'h033;
  localparam logic [14:0] A_MDIO_CMD          = 15'h038;
  localparam logic [14:0] A_MDIO_DATA         = 15'h039;
  localparam logic [14:0] A_LINK_CONTROL      = 15'h03A;
  localparam logic [14:0] A_LINK_POLL_PERIOD  = 15'h03B;
  localparam logic [14:0] A_PHY_LINK          = 15'h03C;
  localparam logic [14:0] A_SCRATCH           = 15'h03F;
  localparam logic [14:0] A_LATE_FRAMES       = 15'h040;
  localparam logic [14:0] A_COLUMN_FIRST      = 15'h1000;
  localparam logic [14:0] A_COLUMN_LAST       = 15'h1EFF;

  logic [31:0] wd;
  logic        column_hit;

  assign wd         = bus_write_data;
  assign column_hit = bus_address >= A_COLUMN_FIRST && bus_address <= A_COLUMN_LAST;

  // clamping of range-limited fields

  function automatic logic [31:0] clamp(input logic [31:0] value, input logic [31:0] low,
                                        input logic [31:0] high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // The raw window must fit its 2048-group capture memory. A size write is
  // applied two clocks after the bus write, with the product registered
  // between, to keep the multiplier out of the write path; bus writes are
  // far apart.
  localparam int RAW_GROUPS = 2048;

  logic             raw_size_write;
  logic             raw_size_height;
  logic [ROW_W-1:0] raw_size_value;
  logic [ROW_W-1:0] raw_size_other;
  logic             raw_size_apply;
  logic [21:0]      raw_size_product;
  logic             raw_size_fits;

  assign raw_size_fits = raw_size_product <= 22'(RAW_GROUPS);

  // column table port

  always_comb begin
    column_write      = bus_write && column_hit;
    column_address    = 12'(bus_address - A_COLUMN_FIRST);
    column_write_data = wd[8:0];
  end

  // writable registers

  logic        mdio_cmd_write;
  logic [31:0] scratch;

  assign mdio_cmd_write = bus_write && bus_address == A_MDIO_CMD && !mdio_busy;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      enable            <= 1'b0;
      pix_reset         <= 1'b0;
      tx_reset          <= 1'b0;
      rx_reset          <= 1'b0;
      raw_arm           <= 1'b0;
      status_send       <= 1'b0;
      raw_refused       <= 1'b0;
      irq_enable        <= '0;
      cfg               <= CFG_RESET;
      cfg_write         <= 1'b0;
      raw_size_write    <= 1'b0;
      raw_size_height   <= 1'b0;
      raw_size_value    <= '0;
      raw_size_other    <= '0;
      raw_size_apply    <= 1'b0;
      raw_size_product  <= '0;
      local_mac         <= 48'h02A0_DB00_0001;
      local_ip          <= 32'hC0A8_0A02;
      dest_mac          <= 48'hFFFF_FFFF_FFFF;
      dest_ip           <= 32'hC0A8_0A01;
      src_port          <= 16'hA5A0;
      dst_port          <= 16'hA5A0;
      status_period     <= 32'd33333;
      heartbeat_timeout <= 32'd10;
      frame_timeout     <= 32'd40000;
      mdio_start        <= 1'b0;
      mdio_read         <= 1'b0;
      mdio_phy          <= '0;
      mdio_register     <= '0;
      mdio_write_data   <= '0;
      poll_phy          <= 5'd1;
      poll_enable       <= 1'b1;
      inband_enable     <= 1'b0;
      poll_period       <= 16'd1000;
      scratch           <= '0;
    end else begin
      raw_arm     <= 1'b0;
      status_send <= 1'b0;
      raw_refused <= 1'b0;
      cfg_write   <= 1'b0;
      mdio_start  <= 1'b0;

      if (bus_write) begin
        case (bus_address)
          A_CONTROL: begin
            enable      <= wd[0];
            pix_reset   <= wd[1];
            tx_reset    <= wd[2];
            rx_reset    <= wd[3];
            raw_arm     <= wd[4];
            status_send <= wd[5];
          end
          A_IRQ_ENABLE:        irq_enable <= wd[IRQ_BITS-1:0];
          A_ACTIVE_WIDTH:      cfg.width <= GROUP_W'(clamp(32'(wd[GROUP_W-1:0]), 4, MAX_GROUPS));
          A_ACTIVE_HEIGHT:     cfg.height <= ROW_W'(clamp(32'(wd[ROW_W-1:0]), 8, MAX_ROWS));
          A_CFA_PHASE:         cfg.cfa_phase <= wd[1:0];
          A_BLACK_LEVEL: begin
            cfg.black_r <= wd[11:0];
            cfg.black_c <= wd[27:16];
          end
          A_GAIN: begin
            cfg.gain_r <= wd[13:0];
            cfg.gain_c <= wd[29:16];
          end
          A_SHADE:             cfg.shade <= wd[15:0];
          A_GRAD_GAIN:         cfg.grad_gain <= wd[5:0];
          A_CORE_THRESHOLD:    cfg.core_threshold <= wd[11:0];
          A_SAT_LEVEL:         cfg.sat_level <= wd[11:0];
          A_HALO_FLOOR:        cfg.halo_floor <= wd[11:0];
          A_RED_THRESHOLD:     cfg.red_threshold <= wd[8:0];
          A_AMBER_WINDOW: begin
            cfg.amber_low  <= wd[8:0];
            cfg.amber_high <= wd[24:16];
          end
          A_FIT_THRESHOLD:     cfg.fit_threshold <= wd[8:0];
          A_MIN_HALO:          cfg.min_halo <= wd[15:0];
          A_BAND_TOP:          cfg.band_top <= wd[11:0];
          A_BAND_BOTTOM:       cfg.band_bottom <= wd[11:0];
          A_MAX_RECORDS:       cfg.max_records <= 10'(clamp(32'(wd[9:0]), 0, MAX_RECORDS));
          A_LIST_DEADLINE:     cfg.list_deadline <= wd[15:0];
          A_RAW_X:             cfg.raw_x <= wd[GROUP_W-1:0];
          A_RAW_Y:             cfg.raw_y <= wd[ROW_W-1:0];
          A_LOCAL_MAC_HI:      local_mac[47:32] <= wd[15:0];
          A_LOCAL_MAC_LO:      local_mac[31:0] <= wd;
          A_LOCAL_IP:          local_ip <= wd;
          A_DEST_MAC_HI:       dest_mac[47:32] <= wd[15:0];
          A_DEST_MAC_LO:       dest_mac[31:0] <= wd;
          A_DEST_IP:           dest_ip <= wd;
          A_UDP_PORTS: begin
            src_port <= wd[31:16];
            dst_port <= wd[15:0];
          end
          A_STATUS_PERIOD:     status_period <= wd;
          A_HEARTBEAT_TIMEOUT: heartbeat_timeout <= wd;
          A_FRAME_TIMEOUT:     frame_timeout <= wd;
          A_LINK_CONTROL: begin
            poll_phy      <= wd[4:0];
            poll_enable   <= wd[8];
            inband_enable <= wd[9];
          end
          A_LINK_POLL_PERIOD:  poll_period <= wd[15:0];
          A_SCRATCH:           scratch <= wd;
          default: ;
        endcase

        cfg_write <= (bus_address >= A_ACTIVE_WIDTH && bus_address <= A_LIST_DEADLINE)
                  || bus_address == A_AMBER_WINDOW || bus_address == A_FIT_THRESHOLD
                  || (bus_address >= A_RAW_X && bus_address <= A_RAW_HEIGHT);
      end

      raw_size_write   <= bus_write && (bus_address == A_RAW_WIDTH || bus_address == A_RAW_HEIGHT);
      raw_size_apply   <= raw_size_write;
      raw_size_product <= 22'(raw_size_value) * 22'(raw_size_other);
      if (bus_write && (bus_address == A_RAW_WIDTH || bus_address == A_RAW_HEIGHT)) begin
        raw_size_height <= bus_address == A_RAW_HEIGHT;
        raw_size_value  <= bus_address == A_RAW_HEIGHT
                         ? wd[ROW_W-1:0] : ROW_W'(clamp(32'(wd[GROUP_W-1:0]), 1, MAX_GROUPS));
        raw_size_other  <= bus_address == A_RAW_HEIGHT ? ROW_W'(cfg.raw_width) : cfg.raw_height;
      end

      if (raw_size_apply) begin
        cfg_write <= 1'b1;
        if (!raw_size_fits)       raw_refused    <= 1'b1;
        else if (raw_size_height) cfg.raw_height <= raw_size_value;
        else                      cfg.raw_width  <= GROUP_W'(raw_size_value);
      end

      // a command written while a transaction runs is dropped whole
      if (mdio_cmd_write) begin
        mdio_start      <= wd[31];
        mdio_read       <= wd[30];
        mdio_phy        <= wd[29:25];
        mdio_register   <= wd[20:16];
        mdio_write_data <= wd[15:0];
      end
    end
  end

  // interrupt status, a set in the clock of a clearing write wins

  logic [IRQ_BITS-1:0] irq_clear;

  assign irq_clear = (bus_write && bus_address == A_IRQ_STATUS) ? wd[IRQ_BITS-1:0] : '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) irq_status <= '0;
    else     irq_status <= (irq_status & ~irq_clear) | irq_set;
  end

  // saturating counters

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [32:0] sum;

    assign sum = {1'b0, counters[i]} + 33'(increment[i]);

    always_ff @(posedge clk or posedge rst) begin
      if (rst) counters[i] <= '0;
      else     counters[i] <= sum[32] ? '1 : sum[31:0];
    end
  end

  // read mux, two clocks from bus_read to bus_read_valid

  logic [31:0] read_word;
  logic [31:0] read_word_q;
  logic        read_q;
  logic        column_read_q;

  always_comb begin
    read_word = '0;
    case (bus_address)
      A_ID:                read_word = ID_VALUE;
      A_VERSION:           read_word = VERSION_VALUE;
      A_CONTROL:           read_word = {28'b0, rx_reset, tx_reset, pix_reset, enable};
      A_STATUS:            read_word = status;
      A_IRQ_STATUS:        read_word = 32'(irq_status);
      A_IRQ_ENABLE:        read_word = 32'(irq_enable);
      A_ACTIVE_WIDTH:      read_word = 32'(cfg.width);
      A_ACTIVE_HEIGHT:     read_word = 32'(cfg.height);
      A_CFA_PHASE:         read_word = 32'(cfg.cfa_phase);
      A_BLACK_LEVEL:       read_word = {4'b0, cfg.black_c, 4'b0, cfg.black_r};
      A_GAIN:              read_word = {2'b0, cfg.gain_c, 2'b0, cfg.gain_r};
      A_SHADE:             read_word = 32'(cfg.shade);
      A_GRAD_GAIN:         read_word = 32'(cfg.grad_gain);
      A_CORE_THRESHOLD:    read_word = 32'(cfg.core_threshold);
      A_SAT_LEVEL:         read_word = 32'(cfg.sat_level);
      A_HALO_FLOOR:        read_word = 32'(cfg.halo_floor);
      A_RED_THRESHOLD:     read_word = 32'(cfg.red_threshold);
      A_MIN_HALO:          read_word = 32'(cfg.min_halo);
      A_BAND_TOP:          read_word = 32'(cfg.band_top);
      A_BAND_BOTTOM:       read_word = 32'(cfg.band_bottom);
      A_MAX_RECORDS:       read_word = 32'(cfg.max_records);
      A_LIST_DEADLINE:     read_word = 32'(cfg.list_deadline);
      A_LOCAL_MAC_HI:      read_word = 32'(local_mac[47:32]);
      A_LOCAL_MAC_LO:      read_word = local_mac[31:0];
      A_LOCAL_IP:          read_word = local_ip;
      A_DEST_MAC_HI:       read_word = 32'(dest_mac[47:32]);
      A_DEST_MAC_LO:       read_word = dest_mac[31:0];
      A_DEST_IP:           read_word = dest_ip;
      A_UDP_PORTS:         read_word = {src_port, dst_port};
      A_STATUS_PERIOD:     read_word = status_period;
      A_HEARTBEAT_TIMEOUT: read_word = heartbeat_timeout;
      A_FRAME_TIMEOUT:     read_word = frame_timeout;
      A_AMBER_WINDOW:      read_word = {7'b0, cfg.amber_high, 7'b0, cfg.amber_low};
      A_FIT_THRESHOLD:     read_word = 32'(cfg.fit_threshold);
      A_RAW_X:             read_word = 32'(cfg.raw_x);
      A_RAW_Y:             read_word = 32'(cfg.raw_y);
      A_RAW_WIDTH:         read_word = 32'(cfg.raw_width);
      A_RAW_HEIGHT:        read_word = 32'(cfg.raw_height);
      A_MDIO_CMD:          read_word = {mdio_busy, mdio_read, mdio_phy, 4'b0, mdio_register,
                                        mdio_write_data};
      A_MDIO_DATA:         read_word = 32'(mdio_read_data);
      A_LINK_CONTROL:      read_word = {22'b0, inband_enable, poll_enable, 3'b0, poll_phy};
      A_LINK_POLL_PERIOD:  read_word = 32'(poll_period);
      A_PHY_LINK:          read_word = phy_link;
      A_SCRATCH:           read_word = scratch;
      default: begin
        if (bus_address >= A_COUNTERS && bus_address < A_COUNTERS + 15'd10)
          read_word = counters[4'(bus_address - A_COUNTERS)];
        else if (bus_address >= A_LATE_FRAMES && bus_address < A_LATE_FRAMES + 15'(COUNTERS - 10))
          read_word = counters[4'(bus_address - A_LATE_FRAMES + 15'd10)];
      end
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_q         <= 1'b0;
      column_read_q  <= 1'b0;
      read_word_q    <= '0;
      bus_read_valid <= 1'b0;
      bus_read_data  <= '0;
    end else begin
      read_q         <= bus_read;
      column_read_q  <= bus_read && column_hit;
      read_word_q    <= read_word;
      bus_read_valid <= read_q;
      bus_read_data  <= column_read_q ? 32'(column_read_data) : read_word_q;
    end
  end

endmodule
