RTL structure
=============

The design is split into modules that meet at the boundaries below. Types and
widths are in ``rtl/lamp_pkg.sv``. Every module uses active-high resets,
asserted asynchronously and released synchronously to its own clock by the
reset block. Signals named ``ev_*`` are single-clock pulses in the domain of
the module that drives them.

.. list-table:: Types at the module boundaries
   :header-rows: 1

   * - Type
     - Fields
     - Carries
   * - ``tag_t``
     - ``valid``, ``sol``, ``eol``, ``row[11:0]``, ``group[9:0]``
     - one group of the pixel stream
   * - ``frame_cfg_t``
     - every frame register, from ``width`` to ``raw_height``
     - the frame configuration, shadowed in pix at frame start
   * - ``core_update_t``
     - ``valid``, ``label[10:0]``, ``row[11:0]``, ``x_start[11:0]``,
       ``x_end[11:0]``
     - one run, issued when the run ends
   * - ``halo_update_t``
     - ``valid``, ``label[10:0]``, ``count[9:0]``, ``sum_r[21:0]``,
       ``sum_c[21:0]``, ``sum_rc[33:0]``, ``sum_cc[33:0]``
     - the coalesced halo pixels of one label in one lane
   * - ``member_t``
     - ``valid``, ``first``, ``last``, ``taint``, ``label[10:0]``
     - one label of a collected set
   * - ``core_record_t``, ``halo_record_t``
     - the core and halo sums of the specification's accumulator section
     - a label's record, or a folded object, inside the object list

Counts that the header reports (``labels_given``, the tainted, untainted and
truncated counts) are ``COUNT_W`` (16) bits wide and saturate.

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
     - ``rst_ctl``, CONTROL.PIX_RESET, camera invalid or the column table
       clear
   * - ``rst_pix_hard``
     - pix
     - ``rst_ctl`` only, for the frame configuration handshake, the
       heartbeat divider, the frame number and the held dropped-record count
   * - ``rst_tx``, ``rst_rx``
     - eth_tx, eth_rx
     - ``rst_ctl``, CONTROL.TX_RESET or CONTROL.RX_RESET

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance in ``fritillary_top``
     - Module
     - Modules below it
   * - ``u_capture``
     - ``cam_capture``
     -
   * - ``u_pixel_cond``
     - ``pixel_cond``
     -
   * - ``u_red_recon``
     - ``red_recon``
     - ``front_line_buffer``
   * - ``u_core_open``
     - ``core_open``
     - ``front_line_buffer``
   * - ``u_labeler``
     - ``labeler``
     - ``merge_engine``, ``label_collector`` with ``candidate_list``,
       ``label_free_fifo``, ``merge_queue``, ``label_sweep``, ``label_ram``,
       ``label_ram_tdp``
   * - ``u_halo_attr``
     - ``halo_attr``
     - ``halo_window``, ``halo_rc_delay``, ``halo_select``,
       ``halo_coalesce``, ``halo_ram``
   * - ``u_object_list``
     - ``object_list``
     - ``accum_core_delta``, ``accum_bank`` (four) with ``accum_halo_queue``
       and ``accum_rmw``, ``collect_fold``, ``object_store`` with
       ``classifier``, ``list_writer``
   * - ``u_eth``
     - ``eth_path``
     - ``dgram_buffer``, ``raw_window``, ``eth_ram``, ``eth_tx_framer``,
       ``eth_rx_mac``, ``crc32``, ``rgmii_tx``, ``rgmii_rx``,
       ``eth_cdc_fifo``, ``eth_cdc_handshake``, ``eth_cdc_heartbeat``
   * - ``u_ctl``
     - ``ctl_top``
     - ``clock_reset``, ``spi_slave``, ``regfile``, ``ctl_coltab``,
       ``cfg_sync``, ``ctl_events``, ``health``, ``phy_link`` with
       ``mdio_master``, ``ctl_status``

``cdc_sync``, ``cdc_pulse`` and ``reset_sync`` are used wherever a signal or
a reset crosses into a domain.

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
     - ``cfg`` (latched at frame accept), ``frame_start`` with its copies
       ``frame_start_labeler``, ``frame_start_halo`` and
       ``frame_start_objects``, ``frame_bad``,
       ``frame_number[31:0]``, ``cap_tag``, ``cap_pix[3:0][11:0]``,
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
     - ``mask_tag``, ``mask``, ``cfg``, ``frame_start``,
       ``halo_rows_done[11:0]``, ``halo_all_done``, ``member_ready``,
       ``set_done``
     - ``lab_tag``, ``lab_label[3:0][10:0]``, ``core_upd``, ``member``,
       ``labels_given[15:0]``, ``label_overflow``, ``pair_overflow``,
       ``collector_late``, ``collect_done``
   * - ``halo_attr``
     - ``lab_tag``, ``lab_label``, ``rc_tag``, ``rc_r``, ``rc_c``,
       ``rc_flag``, ``cfg``, ``frame_start``
     - ``halo_upd[3:0]``, ``halo_row_end``, ``halo_row[11:0]``,
       ``halo_done``
   * - ``object_list``
     - ``core_upd``, ``halo_upd``, ``halo_row_end``, ``halo_row``,
       ``halo_done``, ``frame_start``, ``frame_bad``, ``frame_number``,
       ``cfg``, ``labels_given``, ``label_overflow``, ``pair_overflow``,
       ``collector_late``, ``collect_done``, ``member``,
       ``obj_free_words[11:0]``, ``mac_ready``
     - ``member_ready``, ``set_done``, ``halo_rows_done``,
       ``halo_all_done``, ``obj_wr_en``, ``obj_wr_data[63:0]``,
       ``obj_commit``, ``eof_done``, ``ev_overflow``, ``ev_withheld``,
       ``ev_late``, ``ev_list_built``, ``ev_dropped`` with
       ``dropped_count[9:0]``

``frame_start`` is a one-clock pulse at least one clock before the first group
of row 0. ``frame_bad``, ``label_overflow``, ``pair_overflow`` and
``collector_late`` are valid from the clock after ``frame_start``, and the
last three are levels that ``frame_start`` clears. ``labels_given`` counts the
allocations of the frame from the counter and the free FIFO together, each a
clock after it is made.

The labeler and the object list meet in three loops. ``member`` is a valid
and ready stream, and a member moves in a clock with ``member.valid`` and
``member_ready`` both high. ``member_ready`` depends only on registers of the
object list. ``set_done`` answers every collected set with one pulse, in set
order, once the records of all its members have been read and cleared, and
the labeler releases the set's labels from it. ``halo_rows_done`` tells the
collector that halo rows 0 to ``halo_rows_done - 1`` have been written to the
records, and ``halo_all_done`` is a level from the point at which every halo
update of the frame has been written until the next ``frame_start``.

Halo attribution pulses ``halo_row_end`` once for every centre row 0 to
``H - 1``, with ``halo_row`` naming the row, in the clock of that row's
end-of-row updates. ``halo_done`` pulses once per accepted frame after the
last update of row ``H - 1``. ``collect_done`` is a level that rises after
the flush row once the pair queue, the candidate queue and the collector are
empty and every ``set_done`` has returned, and the list is written only after
it. ``eof_done`` pulses when the list walk has finished, and re-arms
capture.

The object buffer write port carries the UDP payload of one datagram as 64-bit
words, byte ``k`` of a word in bits ``8k+7`` to ``8k``. ``obj_commit`` pulses
with the last word of a datagram. ``obj_free_words`` is a conservative count
of free words, and ``mac_ready`` is high while the transmit side takes object
datagrams, that is, while the link is usable and the transmit domain is out of
reset.

Labeler
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Inputs
     - Outputs
   * - ``merge_engine``
     - ``frame_start``, pairs (``pair_valid``, ``pair_low``, ``pair_high``,
       ``pair_row``), ``hint_addr``, ``engine_enable``, collector access
       (``collect_addr``, ``collect_reset``, ``collect_label``)
     - ``hint_data``, ``parent_data[11:0]``, ``next_data``,
       ``pair_waiting``, ``pair_done``, ``pair_oldest_valid``,
       ``pair_oldest_row``, ``pair_overflow``, ``idle``, ``drained``
   * - ``label_collector``
     - ``frame_start``, ``height``, ``overflow``, candidates
       (``candidate_push``, ``candidate_label``, ``candidate_row``),
       ``flush_passed``, ``row_start_ahead`` with ``row_ahead`` (the row
       start of the labeler's input register, a clock early), given-row
       writes (``given_write``, ``given_label``, ``given_row``), last-row
       writes (``last_write``, ``last_label``, ``last_row``), the engine
       state (``engine_idle``, ``engine_drained``, ``pair_waiting``,
       ``pair_done``, ``pair_oldest_valid``, ``pair_oldest_row``),
       ``parent_data``, ``next_data``, ``member_ready``, ``set_done``,
       ``halo_rows_done``, ``halo_all_done``, ``starved_due``
     - ``engine_enable``, ``table_addr``, ``table_reset`` with
       ``table_reset_label``, ``free_push`` with ``free_label``,
       ``released[11:0]``, ``member``, ``due_unfinished``,
       ``collector_late``, ``collect_done``
   * - ``candidate_list``
     - ``clear`` (``frame_start``), the input queue's head (``input_valid``,
       ``input_label``, ``input_row``), ``input_backlog``, ``pop``
     - ``input_pop``, the head register (``head_valid``, ``head_label``,
       ``head_row``), ``empty``, ``pending[11:0]``
   * - ``label_free_fifo``
     - ``clear`` (``frame_start``), ``push`` with ``push_label``,
       ``released``, ``pop``
     - ``available``, ``released_pending``, ``head``
   * - ``merge_queue``
     - ``clear``, ``push`` with ``push_data``, ``pop``
     - ``full``, ``head_valid``, ``head_data``, ``empty``, ``used[10:0]``
   * - ``label_sweep``
     - ``start``, ``step``
     - ``active``, ``label``

Labels are 11 bits wide unless given otherwise. ``parent_data`` carries the
parent with the root's taint bit. ``released`` is the free FIFO's write count
up to which labels may be given again, and the collector advances it at the
start of each release row, or at once for a set collected after it.
``merge_queue`` serves as the pair queue and as
the candidate input queue in front of ``candidate_list``, 1,024 entries each.
``used`` counts the entries of a queue, those in its RAM, the one being
fetched and the head register, and ``input_backlog`` is high while the input
queue's ``used`` is 512 or more. The collector and the merge engine share the
parent, hint and next tables, and ``engine_enable`` hands them over at job
boundaries. ``label_sweep`` counts a frame-start sweep from entry 0 to ``ENTRIES - 1``,
one entry in each clock with ``step``: 2,048 labels for the parent, next
and hint tables of the merge engine, and 1,024 entries for the two-bank
last-row table of the collector and stamp table of the candidate list, each
entry one even and one odd label. Each owner raises ``step`` only in clocks
in which its own writers leave the table's port free. The candidate list's
sweep is also active out of reset (parameter ``ACTIVE_AT_RESET``).

Object list
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Inputs
     - Outputs
   * - ``accum_core_delta``
     - ``core_upd``
     - ``out_valid``, ``out_label``, ``out_delta`` (``core_record_t``),
       ``busy``
   * - ``accum_bank`` (``BANK`` 0 to 3)
     - ``sweep_start``, core delta (``core_valid``, ``core_addr[8:0]``,
       ``core_delta``), ``halo_upd``, read-clear (``clear_valid``,
       ``clear_addr[8:0]``), ``mark``
     - ``sweeping``, ``halo_entering``, ``halo_addr[8:0]``, ``clear_core``,
       ``clear_halo``, ``mark_passed``, ``halo_idle``, ``overflow``
   * - ``accum_halo_queue``
     - ``halo_upd``, ``mark``
     - ``out_valid``, ``out_addr[8:0]``, ``out_delta``
       (``halo_record_t``), ``mark_passed``, ``overflow``, ``empty``
   * - ``accum_rmw`` (``CORE`` 1 or 0)
     - ``sweep_start``, ``upd_valid``, ``upd_addr[8:0]``, ``upd_delta``,
       ``clear_valid``, ``clear_addr[8:0]``
     - ``sweeping``, ``clear_data``, ``busy``
   * - ``collect_fold``
     - ``member``, ``core_entering[3:0]``, ``halo_entering[3:0]``,
       ``clear_core[4]``, ``clear_halo[4]``
     - ``member_ready``, ``clear_valid[3:0]``, ``clear_addr[8:0]``,
       ``set_done``, ``object_valid``, ``object_taint``, ``object_core``,
       ``object_halo``, ``busy``
   * - ``object_store``
     - ``frame_start``, the object (``object_valid``, ``object_taint``,
       ``object_core``, ``object_halo``), ``max_records``,
       ``red_threshold``, ``min_halo``, ``band_top``, ``band_bottom``,
       ``rd_en``, ``rd_index[9:0]``
     - ``rd_valid``, ``rd_red``, ``rd_low_confidence``, ``rd_in_band``,
       ``rd_core``, ``rd_halo``, ``records[9:0]``, ``tainted``,
       ``untainted``, ``truncated_white``, ``truncated_red``, ``busy``
   * - ``classifier``
     - ``in_valid``, ``in_ymin``, ``in_count``, ``in_sum_rc``,
       ``in_sum_cc``, ``red_threshold``, ``min_halo``, ``band_top``,
       ``band_bottom``
     - ``out_valid``, ``out_red``, ``out_low_confidence``, ``out_in_band``,
       ``busy``
   * - ``list_writer``
     - ``start``, ``records``, ``frame_number``, ``flags[6:1]``,
       ``tainted``, ``truncated_white``, ``truncated_red``,
       ``labels_given``, ``untainted``, ``deadline_passed``, store read
       data, ``obj_free_words``, ``mac_ready``
     - ``rd_en``, ``rd_index``, ``obj_wr_en``, ``obj_wr_data``,
       ``obj_commit``, ``first_sent``, ``done``, ``dropped_count[9:0]``

A label's record lives in bank ``label[1:0]`` at address ``label[10:2]``.
``core_entering`` and ``halo_entering`` mark the banks whose pipelines take
an update in the clock, and ``collect_fold`` issues a read-clear to a bank
only in a clock that both leave free. The row-end mark (``mark``) is taken
in every bank the clock after ``halo_row_end``, and ``halo_rows_done``
advances once every bank has passed it.

The selects that drive every bit of a wide word (the forwarding and
read-clear selects of ``accum_rmw``, the bank select and first-member flag of
``collect_fold``, and the slot select of ``halo_rc_delay``) are registered in
one copy per group of 32 bits. ``frame_start`` is registered in one copy for
each of the labeler, halo attribution and the object list
(``frame_start_labeler``, ``frame_start_halo``, ``frame_start_objects``),
each loaded from the same accept condition as ``frame_start``, so all of them
pulse in the same clock. ``frame_start`` itself drives ``eth_path`` and
``ev_accepted`` drives ``ctl_top``, and synthesis merges these two with the
object list's copy. The copies are named ``copy_*``, and ``flow/synth.tcl``
and the out-of-context script mark them ``keep`` so that synthesis does not
merge them back into one register. Simulation asserts that the copies agree.

Ethernet
--------

``eth_path`` holds the object packet buffer, the raw window capture memory,
the arbiter, the UDP framer, the transmit MAC with its ODDRX1F cells, the
receive MAC with its IDDRX1F cells, ARP and the RGMII in-band status decoder.
It crosses its own clock domains. Its parameter ``IO_CELLS`` (1) selects the
device I/O cells, and 0 replaces them with fabric registers.

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
   * - pix
     - object buffer write port, ``obj_free_words[11:0]``, ``mac_ready``,
       ``cap_tag``, ``cap_pix``, ``cfg``, ``frame_start``,
       ``frame_number[31:0]``
   * - ctl inputs
     - ``local_mac``, ``local_ip``, ``dest_mac``, ``dest_ip``, ``src_port``,
       ``dst_port``, ``raw_arm`` (pulse), ``status_req`` (pulse) with
       ``status_payload[639:0]`` held until ``status_ack``,
       ``link_usable``
   * - ctl outputs
     - ``status_ack``, ``raw_busy``, ``inband_up``, ``inband_speed[1:0]``,
       ``inband_duplex``, ``ev_tx_datagram``, ``ev_rx_frame``,
       ``ev_rx_fcs_error``, ``ev_list_sent``, ``ev_buffer_dropped`` with
       ``buffer_dropped_records[4:0]``, ``ev_status_dropped``,
       ``ev_raw_dropped``, ``arp_dropped[1:0]`` (ARP requests dropped in
       the clock, 0 to 2)
   * - pins
     - RGMII transmit and receive

``inband_*`` is the link state decoded from the in-band status.
``link_usable`` comes back from ``ctl_top`` and is the only link signal that
``eth_path`` uses.

Control
-------

``ctl_top`` holds the SPI slave, the register file, the frame configuration
crossing (``cfg_next``, ``pix_enable`` and ``pix_lock`` in pix), the column
table write port, the event synchronizers and counters, the camera health
monitor with loss of lock, the reset block, the interrupt, PHY management, the
status datagram payload, LIST_STROBE and CAM_VALID. It takes ``ev_late``
from the object list alongside the other pixel events. Its parameters
``PHY_RESET_US`` and ``PHY_READY_US`` (10,000 and 5,000) pass from
``fritillary_top`` to ``phy_link``.

``phy_link`` times PHY_RST_N and the PHY's ready time, polls the PHY's
management registers and shares one ``mdio_master`` between the poll and
the host's MDIO commands. ``ctl_top`` chooses the link state from the poll or
from ``eth_path``'s in-band status (LINK_CONTROL.INBAND) and derives
``link_usable`` from it.

.. list-table:: ``phy_link``
   :header-rows: 1

   * - Group
     - Inputs
     - Outputs
   * - timing
     - ``clk`` (ctl), ``rst``, ``us_tick``
     - ``phy_rst_n``, ``phy_ready``
   * - poll settings
     - ``poll_phy[4:0]``, ``poll_enable``, ``poll_period[15:0]``
     -
   * - host command
     - ``host_start``, ``host_read``, ``host_phy[4:0]``,
       ``host_register[4:0]``, ``host_write_data[15:0]``
     - ``host_busy``, ``host_read_data[15:0]``
   * - poll results
     -
     - ``poll_valid``, ``basic_status[15:0]``, ``link_up``,
       ``link_speed[1:0]``, ``full_duplex``, ``latched_loss``
   * - pins
     - ``mdio_in``
     - ``mdc``, ``mdio_out``, ``mdio_oe``
