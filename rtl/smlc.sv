module smlc #(
  parameter int OT_ENTRIES = 160
) (
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic [7:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic [3:0]   axi_awqos,
  input  logic         axi_awvalid,
  output logic         axi_awready,

  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,

  output logic [7:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,

  input  logic [7:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arqos,
  input  logic         axi_arvalid,
  output logic         axi_arready,

  output logic [7:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  output logic [127:0] phy_tx_data,
  input  logic [127:0] phy_rx_data,
  output logic [1:0]   phy_pwr_req,
  input  logic [1:0]   phy_pwr_ack,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq
);

  // chains are stitched by the flow
  assign scan_out = '0;

  // resets
  logic link_rst_sync_n;
  logic apb_rst_sync_n;

  reset_sync u_link_reset_sync (
    .clk       (link_clk),
    .rst_in_n  (link_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_sync_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // datapath unit clocks
  logic unit_clock_enable;
  logic packer_clk;
  logic replay_clk;
  logic tx_clk;
  logic rx_clk;
  logic rob_clk;
  logic resp_clk;
  logic queue_clk;

  clock_gate u_packer_clock_gate (
    .clk         (link_clk),
    .enable      (unit_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (packer_clk)
  );

  clock_gate u_replay_clock_gate (
    .clk         (link_clk),
    .enable      (unit_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  clock_gate u_tx_clock_gate (
    .clk         (link_clk),
    .enable      (unit_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  clock_gate u_rx_clock_gate (
    .clk         (link_clk),
    .enable      (unit_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (rx_clk)
  );

  clock_gate u_rob_clock_gate (
    .clk         (link_clk),
    .enable      (unit_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (rob_clk)
  );

  clock_gate u_resp_clock_gate (
    .clk         (link_clk),
    .enable      (unit_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (resp_clk)
  );

  clock_gate u_queue_clock_gate (
    .clk         (link_clk),
    .enable      (unit_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // link state and power
  logic        link_up;
  logic [1:0]  link_state;
  logic        link_idle;
  logic        pwr_active;
  logic        pwr_resume;
  logic [1:0]  pwr_state;
  logic        axi_cmd_accept;
  logic        front_idle;
  logic        ot_empty;
  logic        resp_idle;

  // configuration on link_clk
  logic [15:0] cfg_standby_idle;
  logic [15:0] cfg_sleep_idle;
  logic [15:0] cfg_timeout;
  logic        cfg_clear_valid;
  logic [4:0]  cfg_clear_events;
  logic        cfg_clear_counts;
  logic        cfg_valid;

  // events
  logic        ev_crc_error;
  logic        ev_retry;
  logic        ev_not_accepted;
  logic        ev_timeout;
  logic        ev_link_init;

  // line allocation
  logic        alloc_valid;
  logic        alloc_kind;
  logic [7:0]  alloc_id;
  logic [1:0]  alloc_class;
  logic [5:0]  alloc_offset;
  logic [2:0]  alloc_size;
  logic [6:0]  alloc_beats;
  logic [5:0]  alloc_wrap;
  logic        alloc_last;
  logic        alloc_ready_read;
  logic        alloc_ready_write;
  logic [7:0]  alloc_tag;
  logic        chain_valid;
  logic [7:0]  chain_tag;
  logic        chain_found;
  logic [7:0]  chain_pred_tag;
  logic [1:0]  chain_class;

  // write buffer
  logic         wbuf_alloc_valid;
  logic [6:0]   wbuf_alloc_line;
  logic         wbuf_alloc_take;
  logic [3:0]   wbuf_write_enable;
  logic [6:0]   wbuf_write_line;
  logic [127:0] wbuf_write_data;
  logic [15:0]  wbuf_write_strobe;
  logic         wbuf_rd_valid;
  logic [6:0]   wbuf_rd_line;
  logic [1:0]   wbuf_rd_beat;
  logic [127:0] wbuf_rd_data;
  logic         wbuf_free_valid;
  logic [6:0]   wbuf_free_line;

  // command queues and pick
  logic             enqueue_valid;
  logic [1:0]       enqueue_class;
  logic [63:0]      enqueue_data;
  logic             cmdq_room;
  logic             cmdq_empty;
  logic [3:0]       head_valid;
  logic [3:0][63:0] head_data;
  logic [3:0]       second_valid;
  logic [3:0][63:0] second_data;
  logic [3:0]       pop;
  logic             pick_allow;
  logic             pick_valid;
  logic [7:0]       pick_tag;
  logic             packer_ready;
  logic             cmd_valid;
  logic             cmd_kind;
  logic [7:0]       cmd_tag;
  logic [33:0]      cmd_line_addr;
  logic             cmd_chained;
  logic [7:0]       cmd_pred_tag;
  logic [6:0]       cmd_wbuf_line;
  logic [63:0]      cmd_byte_mask;

  // release and retire
  logic [OT_ENTRIES-1:0] release_ready_read;
  logic [OT_ENTRIES-1:0] release_ready_write;
  logic [OT_ENTRIES-1:0] release_select_read;
  logic [OT_ENTRIES-1:0] release_select_write;
  logic [7:0]            release_read_id;
  logic [1:0]            release_read_status;
  logic [5:0]            release_read_rob_line;
  logic [5:0]            release_read_offset;
  logic [2:0]            release_read_size;
  logic [6:0]            release_read_beats;
  logic [5:0]            release_read_wrap;
  logic                  release_read_last;
  logic [7:0]            release_write_id;
  logic [1:0]            release_write_status;
  logic                  release_write_last;
  logic                  retire_read_valid;
  logic [7:0]            retire_read_tag;
  logic                  retire_write_valid;
  logic [7:0]            retire_write_tag;

  // reorder buffer
  logic         rob_free_valid;
  logic [5:0]   rob_free_line;
  logic [6:0]   rob_free_count;
  logic         rob_take;
  logic         rob_wr_valid;
  logic [5:0]   rob_wr_line;
  logic [1:0]   rob_wr_beat;
  logic [127:0] rob_wr_data;
  logic         rob_return_valid;
  logic [5:0]   rob_return_line;
  logic         rob_release_valid;
  logic [5:0]   rob_release_line;
  logic         rob_rd_valid;
  logic [5:0]   rob_rd_line;
  logic [1:0]   rob_rd_beat;
  logic         rob_rd_load;
  logic [127:0] rob_rd_data;

  // arrivals
  logic        arrive_valid;
  logic [7:0]  arrive_tag;
  logic        arrive_kind;
  logic [1:0]  arrive_status;
  logic [5:0]  arrive_rob_line;

  // packer to replay buffer
  logic [1:0]   pack_write_enable;
  logic [6:0]   pack_write_address;
  logic [127:0] pack_write_data;
  logic         pack_done;
  logic         pack_done_write;

  // received symbols
  logic [3:0]   symbol_act;
  logic [95:0]  symbols;
  logic         not_accepted_received;
  logic         link_response_valid;
  logic [4:0]   link_response_ackid;
  logic [4:0]   link_response_buffers;

  // symbols to send
  logic         send_accept;
  logic [4:0]   send_accept_ackid;
  logic         send_retry;
  logic [4:0]   send_retry_ackid;
  logic         send_not_accepted;
  logic [4:0]   send_not_accepted_ackid;
  logic [4:0]   send_not_accepted_cause;
  logic         send_link_response;
  logic [4:0]   send_link_response_ackid;
  logic [4:0]   expected_ackid;

  // replay to tx
  logic         slot_control;
  logic         flit_valid_s1;
  logic         flit_read_header_s1;
  logic [127:0] flit_data;
  logic         retry_fast;
  logic [4:0]   retry_fast_ackid;
  logic         symbol_due;
  logic         sequence_hold;

  // link control
  logic send_enable;
  logic await_response;
  logic response_resend;
  logic resync_done;
  logic packet_timeout;
  logic window_empty;
  logic sequence_request;
  logic sequence_reset;
  logic sequence_done;
  logic status_request;
  logic status_sent;
  logic tx_idle;
  logic rx_idle;
  logic rx_stopped;

  // front end
  axi_if u_axi_if (
    .clk               (link_clk),
    .rst_n             (link_rst_sync_n),
    .link_up           (link_up),
    .unit_clock_enable (unit_clock_enable),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_awqos         (axi_awqos),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arqos         (axi_arqos),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_cmd_accept    (axi_cmd_accept),
    .alloc_valid       (alloc_valid),
    .alloc_kind        (alloc_kind),
    .alloc_id          (alloc_id),
    .alloc_class       (alloc_class),
    .alloc_offset      (alloc_offset),
    .alloc_size        (alloc_size),
    .alloc_beats       (alloc_beats),
    .alloc_wrap        (alloc_wrap),
    .alloc_last        (alloc_last),
    .alloc_ready_read  (alloc_ready_read),
    .alloc_ready_write (alloc_ready_write),
    .alloc_tag         (alloc_tag),
    .chain_valid       (chain_valid),
    .chain_tag         (chain_tag),
    .chain_found       (chain_found),
    .chain_pred_tag    (chain_pred_tag),
    .chain_class       (chain_class),
    .wbuf_alloc_valid  (wbuf_alloc_valid),
    .wbuf_alloc_line   (wbuf_alloc_line),
    .wbuf_alloc_take   (wbuf_alloc_take),
    .wbuf_write_enable (wbuf_write_enable),
    .wbuf_write_line   (wbuf_write_line),
    .wbuf_write_data   (wbuf_write_data),
    .wbuf_write_strobe (wbuf_write_strobe),
    .enqueue_valid     (enqueue_valid),
    .enqueue_class     (enqueue_class),
    .enqueue_data      (enqueue_data),
    .cmdq_room         (cmdq_room),
    .cmdq_empty        (cmdq_empty),
    .front_idle        (front_idle)
  );

  wbuf u_wbuf (
    .clk               (link_clk),
    .rst_n             (link_rst_sync_n),
    .wbuf_write_enable (wbuf_write_enable),
    .wbuf_write_line   (wbuf_write_line),
    .wbuf_write_data   (wbuf_write_data),
    .wbuf_write_strobe (wbuf_write_strobe),
    .wbuf_rd_valid     (wbuf_rd_valid),
    .wbuf_rd_line      (wbuf_rd_line),
    .wbuf_rd_beat      (wbuf_rd_beat),
    .wbuf_rd_data      (wbuf_rd_data),
    .wbuf_alloc_valid  (wbuf_alloc_valid),
    .wbuf_alloc_line   (wbuf_alloc_line),
    .wbuf_alloc_take   (wbuf_alloc_take),
    .wbuf_free_valid   (wbuf_free_valid),
    .wbuf_free_line    (wbuf_free_line)
  );

  cmdq u_cmdq (
    .clk           (queue_clk),
    .rst_n         (link_rst_sync_n),
    .enqueue_valid (enqueue_valid),
    .enqueue_class (enqueue_class),
    .enqueue_data  (enqueue_data),
    .cmdq_room     (cmdq_room),
    .cmdq_empty    (cmdq_empty),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .second_valid  (second_valid),
    .second_data   (second_data),
    .pop           (pop)
  );

  sched u_sched (
    .clk           (queue_clk),
    .rst_n         (link_rst_sync_n),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .second_valid  (second_valid),
    .second_data   (second_data),
    .pop           (pop),
    .pick_allow    (pick_allow),
    .packer_ready  (packer_ready),
    .cmd_valid     (cmd_valid),
    .cmd_kind      (cmd_kind),
    .cmd_tag       (cmd_tag),
    .cmd_line_addr (cmd_line_addr),
    .cmd_chained   (cmd_chained),
    .cmd_pred_tag  (cmd_pred_tag),
    .cmd_wbuf_line (cmd_wbuf_line),
    .cmd_byte_mask (cmd_byte_mask),
    .pick_valid    (pick_valid),
    .pick_tag      (pick_tag)
  );

  // outstanding table and responses
  ot #(
    .OT_ENTRIES (OT_ENTRIES)
  ) u_ot (
    .clk                   (link_clk),
    .rst_n                 (link_rst_sync_n),
    .scan_en               (scan_en),
    .alloc_valid           (alloc_valid),
    .alloc_kind            (alloc_kind),
    .alloc_id              (alloc_id),
    .alloc_class           (alloc_class),
    .alloc_offset          (alloc_offset),
    .alloc_size            (alloc_size),
    .alloc_beats           (alloc_beats),
    .alloc_wrap            (alloc_wrap),
    .alloc_last            (alloc_last),
    .alloc_ready_read      (alloc_ready_read),
    .alloc_ready_write     (alloc_ready_write),
    .alloc_tag             (alloc_tag),
    .chain_valid           (chain_valid),
    .chain_tag             (chain_tag),
    .chain_found           (chain_found),
    .chain_pred_tag        (chain_pred_tag),
    .chain_class           (chain_class),
    .pick_valid            (pick_valid),
    .pick_tag              (pick_tag),
    .arrive_valid          (arrive_valid),
    .arrive_tag            (arrive_tag),
    .arrive_kind           (arrive_kind),
    .arrive_status         (arrive_status),
    .arrive_rob_line       (arrive_rob_line),
    .release_ready_read    (release_ready_read),
    .release_ready_write   (release_ready_write),
    .release_select_read   (release_select_read),
    .release_select_write  (release_select_write),
    .release_read_id       (release_read_id),
    .release_read_status   (release_read_status),
    .release_read_rob_line (release_read_rob_line),
    .release_read_offset   (release_read_offset),
    .release_read_size     (release_read_size),
    .release_read_beats    (release_read_beats),
    .release_read_wrap     (release_read_wrap),
    .release_read_last     (release_read_last),
    .release_write_id      (release_write_id),
    .release_write_status  (release_write_status),
    .release_write_last    (release_write_last),
    .retire_read_valid     (retire_read_valid),
    .retire_read_tag       (retire_read_tag),
    .retire_write_valid    (retire_write_valid),
    .retire_write_tag      (retire_write_tag),
    .ot_empty              (ot_empty)
  );

  resp #(
    .OT_ENTRIES (OT_ENTRIES)
  ) u_resp (
    .clk                   (link_clk),
    .unit_clk              (resp_clk),
    .rst_n                 (link_rst_sync_n),
    .link_up               (link_up),
    .release_ready_read    (release_ready_read),
    .release_ready_write   (release_ready_write),
    .release_select_read   (release_select_read),
    .release_select_write  (release_select_write),
    .release_read_id       (release_read_id),
    .release_read_status   (release_read_status),
    .release_read_rob_line (release_read_rob_line),
    .release_read_offset   (release_read_offset),
    .release_read_size     (release_read_size),
    .release_read_beats    (release_read_beats),
    .release_read_wrap     (release_read_wrap),
    .release_read_last     (release_read_last),
    .release_write_id      (release_write_id),
    .release_write_status  (release_write_status),
    .release_write_last    (release_write_last),
    .retire_read_valid     (retire_read_valid),
    .retire_read_tag       (retire_read_tag),
    .retire_write_valid    (retire_write_valid),
    .retire_write_tag      (retire_write_tag),
    .rob_rd_valid          (rob_rd_valid),
    .rob_rd_line           (rob_rd_line),
    .rob_rd_beat           (rob_rd_beat),
    .rob_rd_load           (rob_rd_load),
    .rob_rd_data           (rob_rd_data),
    .rob_release_valid     (rob_release_valid),
    .rob_release_line      (rob_release_line),
    .axi_rid               (axi_rid),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .axi_rlast             (axi_rlast),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_bid               (axi_bid),
    .axi_bresp             (axi_bresp),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .resp_idle             (resp_idle)
  );

  rob u_rob (
    .clk               (rob_clk),
    .rst_n             (link_rst_sync_n),
    .rob_free_valid    (rob_free_valid),
    .rob_free_line     (rob_free_line),
    .rob_free_count    (rob_free_count),
    .rob_take          (rob_take),
    .rob_wr_valid      (rob_wr_valid),
    .rob_wr_line       (rob_wr_line),
    .rob_wr_beat       (rob_wr_beat),
    .rob_wr_data       (rob_wr_data),
    .rob_return_valid  (rob_return_valid),
    .rob_return_line   (rob_return_line),
    .rob_release_valid (rob_release_valid),
    .rob_release_line  (rob_release_line),
    .rob_rd_valid      (rob_rd_valid),
    .rob_rd_line       (rob_rd_line),
    .rob_rd_beat       (rob_rd_beat),
    .rob_rd_load       (rob_rd_load),
    .rob_rd_data       (rob_rd_data)
  );

  // outbound link
  packer u_packer (
    .clk                (packer_clk),
    .rst_n              (link_rst_sync_n),
    .cmd_valid          (cmd_valid),
    .cmd_kind           (cmd_kind),
    .cmd_tag            (cmd_tag),
    .cmd_line_addr      (cmd_line_addr),
    .cmd_chained        (cmd_chained),
    .cmd_pred_tag       (cmd_pred_tag),
    .cmd_wbuf_line      (cmd_wbuf_line),
    .cmd_byte_mask      (cmd_byte_mask),
    .packer_ready       (packer_ready),
    .wbuf_rd_valid      (wbuf_rd_valid),
    .wbuf_rd_line       (wbuf_rd_line),
    .wbuf_rd_beat       (wbuf_rd_beat),
    .wbuf_rd_data       (wbuf_rd_data),
    .wbuf_free_valid    (wbuf_free_valid),
    .wbuf_free_line     (wbuf_free_line),
    .pack_write_enable  (pack_write_enable),
    .pack_write_address (pack_write_address),
    .pack_write_data    (pack_write_data),
    .pack_done          (pack_done),
    .pack_done_write    (pack_done_write)
  );

  replay u_replay (
    .clk                      (replay_clk),
    .rst_n                    (link_rst_sync_n),
    .scan_en                  (scan_en),
    .cfg_timeout              (cfg_timeout),
    .cmd_valid                (cmd_valid),
    .link_up                  (link_up),
    .pwr_active               (pwr_active),
    .pick_allow               (pick_allow),
    .pack_write_enable        (pack_write_enable),
    .pack_write_address       (pack_write_address),
    .pack_write_data          (pack_write_data),
    .pack_done                (pack_done),
    .pack_done_write          (pack_done_write),
    .rx_symbol_act            (symbol_act),
    .rx_symbols               (symbols),
    .rx_link_response         (link_response_valid),
    .rx_link_response_ackid   (link_response_ackid),
    .rx_link_response_buffers (link_response_buffers),
    .send_enable              (send_enable),
    .await_response           (await_response),
    .response_resend          (response_resend),
    .resync_done              (resync_done),
    .timeout                  (packet_timeout),
    .window_empty             (window_empty),
    .symbol_due               (symbol_due),
    .sequence_hold            (sequence_hold),
    .slot_control             (slot_control),
    .flit_valid_s1            (flit_valid_s1),
    .flit_read_header_s1      (flit_read_header_s1),
    .flit_data                (flit_data),
    .retry_fast               (retry_fast),
    .retry_fast_ackid         (retry_fast_ackid)
  );

  tx u_tx (
    .clk                      (tx_clk),
    .rst_n                    (link_rst_sync_n),
    .slot_control             (slot_control),
    .flit_valid_s1            (flit_valid_s1),
    .flit_read_header_s1      (flit_read_header_s1),
    .flit_data                (flit_data),
    .retry_fast               (retry_fast),
    .retry_fast_ackid         (retry_fast_ackid),
    .symbol_due               (symbol_due),
    .sequence_hold            (sequence_hold),
    .send_accept              (send_accept),
    .send_accept_ackid        (send_accept_ackid),
    .send_retry               (send_retry),
    .send_retry_ackid         (send_retry_ackid),
    .send_not_accepted        (send_not_accepted),
    .send_not_accepted_ackid  (send_not_accepted_ackid),
    .send_not_accepted_cause  (send_not_accepted_cause),
    .send_link_response       (send_link_response),
    .send_link_response_ackid (send_link_response_ackid),
    .expected_ackid           (expected_ackid),
    .rob_free_count           (rob_free_count),
    .pwr_active               (pwr_active),
    .sequence_request         (sequence_request),
    .sequence_reset           (sequence_reset),
    .sequence_done            (sequence_done),
    .status_request           (status_request),
    .status_sent              (status_sent),
    .tx_idle                  (tx_idle),
    .phy_tx_data              (phy_tx_data)
  );

  // inbound link
  rx u_rx (
    .clk                      (rx_clk),
    .rst_n                    (link_rst_sync_n),
    .phy_rx_data              (phy_rx_data),
    .pwr_active               (pwr_active),
    .link_up                  (link_up),
    .rob_free_valid           (rob_free_valid),
    .rob_free_line            (rob_free_line),
    .rob_take                 (rob_take),
    .rob_wr_valid             (rob_wr_valid),
    .rob_wr_line              (rob_wr_line),
    .rob_wr_beat              (rob_wr_beat),
    .rob_wr_data              (rob_wr_data),
    .rob_return_valid         (rob_return_valid),
    .rob_return_line          (rob_return_line),
    .arrive_valid             (arrive_valid),
    .arrive_tag               (arrive_tag),
    .arrive_kind              (arrive_kind),
    .arrive_status            (arrive_status),
    .arrive_rob_line          (arrive_rob_line),
    .symbol_act               (symbol_act),
    .symbols                  (symbols),
    .not_accepted_received    (not_accepted_received),
    .link_response_valid      (link_response_valid),
    .link_response_ackid      (link_response_ackid),
    .link_response_buffers    (link_response_buffers),
    .send_accept              (send_accept),
    .send_accept_ackid        (send_accept_ackid),
    .send_retry               (send_retry),
    .send_retry_ackid         (send_retry_ackid),
    .send_not_accepted        (send_not_accepted),
    .send_not_accepted_ackid  (send_not_accepted_ackid),
    .send_not_accepted_cause  (send_not_accepted_cause),
    .send_link_response       (send_link_response),
    .send_link_response_ackid (send_link_response_ackid),
    .expected_ackid           (expected_ackid),
    .rx_idle                  (rx_idle),
    .rx_stopped               (rx_stopped),
    .ev_crc_error             (ev_crc_error),
    .ev_retry                 (ev_retry),
    .ev_not_accepted          (ev_not_accepted)
  );

  link_ctrl u_link_ctrl (
    .clk                   (link_clk),
    .rst_n                 (link_rst_sync_n),
    .cfg_timeout           (cfg_timeout),
    .cfg_valid             (cfg_valid),
    .pwr_active            (pwr_active),
    .pwr_resume            (pwr_resume),
    .not_accepted_received (not_accepted_received),
    .packet_timeout        (packet_timeout),
    .resync_done           (resync_done),
    .send_enable           (send_enable),
    .await_response        (await_response),
    .response_resend       (response_resend),
    .sequence_request      (sequence_request),
    .sequence_reset        (sequence_reset),
    .sequence_done         (sequence_done),
    .status_request        (status_request),
    .status_sent           (status_sent),
    .window_empty          (window_empty),
    .tx_idle               (tx_idle),
    .rx_idle               (rx_idle),
    .rx_stopped            (rx_stopped),
    .link_up               (link_up),
    .link_state            (link_state),
    .link_idle             (link_idle),
    .ev_timeout            (ev_timeout),
    .ev_link_init          (ev_link_init)
  );

  // power
  pwr u_pwr (
    .clk               (link_clk),
    .rst_n             (link_rst_sync_n),
    .cfg_standby_idle  (cfg_standby_idle),
    .cfg_sleep_idle    (cfg_sleep_idle),
    .axi_cmd_accept    (axi_cmd_accept),
    .front_idle        (front_idle),
    .ot_empty          (ot_empty),
    .resp_idle         (resp_idle),
    .link_idle         (link_idle),
    .link_up           (link_up),
    .phy_pwr_req       (phy_pwr_req),
    .phy_pwr_ack       (phy_pwr_ack),
    .unit_clock_enable (unit_clock_enable),
    .pwr_active        (pwr_active),
    .pwr_resume        (pwr_resume),
    .pwr_state         (pwr_state)
  );

  // events and counters
  logic [4:0]  events;
  logic [15:0] count_crc_error;
  logic [15:0] count_retry;
  logic [15:0] count_not_accepted;
  logic [15:0] count_timeout;

  link_events u_link_events (
    .clk                (link_clk),
    .rst_n              (link_rst_sync_n),
    .ev_crc_error       (ev_crc_error),
    .ev_retry           (ev_retry),
    .ev_not_accepted    (ev_not_accepted),
    .ev_timeout         (ev_timeout),
    .ev_link_init       (ev_link_init),
    .clear_valid        (cfg_clear_valid),
    .clear_events       (cfg_clear_events),
    .clear_counts       (cfg_clear_counts),
    .events             (events),
    .count_crc_error    (count_crc_error),
    .count_retry        (count_retry),
    .count_not_accepted (count_not_accepted),
    .count_timeout      (count_timeout)
  );

  // crossings
  logic [15:0] apb_standby_idle;
  logic [15:0] apb_sleep_idle;
  logic [15:0] apb_timeout;
  logic        apb_config_changed;
  logic [4:0]  apb_clear_events;
  logic        apb_clear_counts;
  logic        apb_clear_busy;
  logic        apb_link_reset;
  logic        apb_link_ready;
  logic        apb_status_capture;
  logic [1:0]  apb_link_state;
  logic [1:0]  apb_pwr_state;
  logic [4:0]  apb_events;
  logic [15:0] apb_count_crc_error;
  logic [15:0] apb_count_retry;
  logic [15:0] apb_count_not_accepted;
  logic [15:0] apb_count_timeout;

  cdc_config u_cdc_config (
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_sync_n),
    .apb_standby_idle   (apb_standby_idle),
    .apb_sleep_idle     (apb_sleep_idle),
    .apb_timeout        (apb_timeout),
    .apb_config_changed (apb_config_changed),
    .apb_clear_events   (apb_clear_events),
    .apb_clear_counts   (apb_clear_counts),
    .apb_clear_busy     (apb_clear_busy),
    .apb_link_reset     (apb_link_reset),
    .apb_link_ready     (apb_link_ready),
    .link_clk           (link_clk),
    .link_rst_n         (link_rst_sync_n),
    .cfg_standby_idle   (cfg_standby_idle),
    .cfg_sleep_idle     (cfg_sleep_idle),
    .cfg_timeout        (cfg_timeout),
    .cfg_clear_valid    (cfg_clear_valid),
    .cfg_clear_events   (cfg_clear_events),
    .cfg_clear_counts   (cfg_clear_counts),
    .cfg_valid          (cfg_valid)
  );

  cdc_status u_cdc_status (
    .link_clk               (link_clk),
    .link_rst_n             (link_rst_sync_n),
    .link_config_valid      (cfg_valid),
    .link_state             (link_state),
    .pwr_state              (pwr_state),
    .events                 (events),
    .count_crc_error        (count_crc_error),
    .count_retry            (count_retry),
    .count_not_accepted     (count_not_accepted),
    .count_timeout          (count_timeout),
    .apb_clk                (apb_clk),
    .apb_rst_n              (apb_rst_sync_n),
    .apb_link_ready         (apb_link_ready),
    .apb_capture            (apb_status_capture),
    .apb_link_state         (apb_link_state),
    .apb_pwr_state          (apb_pwr_state),
    .apb_events             (apb_events),
    .apb_count_crc_error    (apb_count_crc_error),
    .apb_count_retry        (apb_count_retry),
    .apb_count_not_accepted (apb_count_not_accepted),
    .apb_count_timeout      (apb_count_timeout)
  );

  // registers
  regs #(
    .OT_ENTRIES (OT_ENTRIES)
  ) u_regs (
    .clk                (apb_clk),
    .rst_n              (apb_rst_sync_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .irq                (irq),
    .standby_idle       (apb_standby_idle),
    .sleep_idle         (apb_sleep_idle),
    .timeout            (apb_timeout),
    .config_changed     (apb_config_changed),
    .clear_events       (apb_clear_events),
    .clear_counts       (apb_clear_counts),
    .clear_busy         (apb_clear_busy),
    .link_reset         (apb_link_reset),
    .status_capture     (apb_status_capture),
    .status_link_state  (apb_link_state),
    .status_pwr_state   (apb_pwr_state),
    .status_events      (apb_events),
    .count_crc_error    (apb_count_crc_error),
    .count_retry        (apb_count_retry),
    .count_not_accepted (apb_count_not_accepted),
    .count_timeout      (apb_count_timeout)
  );

endmodule
