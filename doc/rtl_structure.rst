RTL structure
=============

The design is split into modules that meet at the boundaries below. Types
(``tag_t``, ``frame_cfg_t``, ``core_update_t``, ``halo_update_t``,
``flat_t``) and widths are in ``rtl/lamp_pkg.sv``. Every module uses
active-high resets, asserted asynchronously and released synchronously to its
own clock by the reset block. Signals named ``ev_*`` are single-clock pulses in
the domain of the module that drives them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Source
   * - ``clk_pix``
     - pix
     - CAM_PCLK through a primary clock
   * - ``clk_tx``, ``clk_ctl``
     - eth_tx, ctl
     - EHXPLLL from CLK25, 125 MHz and 50 MHz
   * - ``clk_rx``
     - eth_rx
     - RGMII_RXC through a primary clock
   * - ``clk_sck``
     - sck
     - SPI_SCK through fabric routing to a global
   * - ``rst_ctl``
     - ctl
     - RESET_N low or PLL not locked
   * - ``rst_pix``
     - pix
     - ``rst_ctl``, CONTROL.PIX_RESET or camera invalid
   * - ``rst_pix_hard``
     - pix
     - ``rst_ctl`` only, for the heartbeat divider and the frame number
   * - ``rst_tx``, ``rst_rx``
     - eth_tx, eth_rx
     - ``rst_ctl``, CONTROL.TX_RESET or CONTROL.RX_RESET

Pixel path
----------

.. list-table::
   :header-rows: 1

   * - Module
     - Inputs
     - Outputs
   * - ``cam_capture``
     - ``cam_d``, ``cam_fv``, ``cam_lv`` (registered in the I/O cells),
       ``lock`` (synchronized), ``enable`` (synchronized), ``cfg_next``,
       ``eof_done``
     - ``cfg`` (latched at frame accept), ``frame_start``, ``frame_bad``,
       ``frame_number``, ``cap_tag``, ``cap_pix[3:0][11:0]``,
       ``ev_accepted``, ``ev_skipped``, ``ev_geometry``
   * - ``pixel_cond``
     - ``cap_tag``, ``cap_pix``, ``cfg``, column table write port in ctl
       (``coltab_we``, ``coltab_addr[11:0]``, ``coltab_data[8:0]``)
     - ``cond_tag``, ``cond_pix[3:0][11:0]``
   * - ``red_recon``
     - ``cond_tag``, ``cond_pix``, ``cfg``
     - ``rc_tag``, ``rc_r[3:0][11:0]``, ``rc_c[3:0][11:0]``, ``rc_flag[3:0]``
   * - ``core_open``
     - ``rc_tag``, ``rc_c``, ``cfg``
     - ``mask_tag``, ``mask[3:0]``
   * - ``labeler``
     - ``mask_tag``, ``mask``, ``cfg``, ``frame_start``, ``flat_start``,
       ``flat_ready``
     - ``lab_tag``, ``lab_label[3:0][10:0]``, ``core_upd``,
       ``labels_given[10:0]``, ``label_overflow``, ``pair_overflow``,
       ``lab_idle``, ``flat``, ``flat_done``
   * - ``halo_attr``
     - ``lab_tag``, ``lab_label``, ``rc_tag``, ``rc_r``, ``rc_c``,
       ``rc_flag``, ``cfg``, ``frame_start``
     - ``halo_upd[3:0]``, ``halo_done``
   * - ``object_list``
     - ``core_upd``, ``halo_upd``, ``frame_start``, ``frame_bad``,
       ``frame_number``, ``cfg``, ``labels_given``, ``label_overflow``,
       ``pair_overflow``, ``lab_idle``, ``halo_done``, ``flat``,
       ``flat_done``, ``obj_free_words[11:0]``, ``mac_ready``
     - ``flat_start``, ``flat_ready``, ``obj_wr_en``, ``obj_wr_data[63:0]``,
       ``obj_commit``, ``eof_done``, ``ev_overflow``, ``ev_withheld``,
       ``ev_list_built``, ``ev_dropped`` with ``dropped_count[9:0]``

``frame_start`` is a one-clock pulse at least one clock before the first group
of row 0. ``frame_bad``, ``label_overflow`` and ``pair_overflow`` are valid from
the clock after ``frame_start``. ``labels_given`` is the last label given.
``flat`` is a valid and ready stream: an entry is held until ``flat_ready``
takes it, and ``flat_done`` comes with or after the last entry. ``halo_done`` pulses once per accepted frame after the last
coalesced update of row ``H - 1``. ``lab_idle`` is high when the pair queue is
empty and the merge engine has no pair in flight. ``flat_start`` may be
asserted only while ``lab_idle`` is high. ``eof_done`` pulses when the list
walk has finished, and re-arms capture.

The object buffer write port carries the UDP payload of one datagram as 64-bit
words, byte ``k`` of a word in bits ``8k+7`` to ``8k``. ``obj_commit`` pulses
with the last word of a datagram. ``obj_free_words`` is a conservative count
of free words, and ``mac_ready`` is high while the link is up at 1000 Mb/s and
the transmit domain is out of reset.

Ethernet
--------

``eth_path`` holds the object packet buffer, the raw window capture memory,
the arbiter, the UDP framer, the transmit MAC with its ODDRX1F cells, the
receive MAC with its IDDRX1F cells, ARP and the RGMII in-band status decoder.
It crosses its own clock domains.

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
   * - pix
     - object buffer write port, ``mac_ready``, ``cap_tag``, ``cap_pix``,
       ``cfg``, ``frame_start``, ``frame_number[31:0]``
   * - ctl inputs
     - ``local_mac``, ``local_ip``, ``dest_mac``, ``dest_ip``, ``src_port``,
       ``dst_port``, ``raw_arm`` (pulse), ``status_req`` (pulse) with
       ``status_payload[511:0]`` held until ``status_ack``
   * - ctl outputs
     - ``status_ack``, ``raw_busy``, ``link_up``, ``link_speed[1:0]``,
       ``full_duplex``, ``ev_tx_datagram``, ``ev_rx_frame``,
       ``ev_rx_fcs_error``, ``ev_list_sent``, ``ev_buffer_dropped`` with
       ``buffer_dropped_records[4:0]``
   * - pins
     - RGMII transmit and receive

Control
-------

``ctl_top`` holds the SPI slave, the register file, the frame configuration
crossing (``cfg_next`` in pix), the column table write port, the event
synchronizers and counters, the camera health monitor with loss of lock, the
reset block, the interrupt, MDIO, the status datagram payload, LIST_STROBE and
CAM_VALID.
