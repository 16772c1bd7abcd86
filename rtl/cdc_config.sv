module cdc_config
  import smlc_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic [15:0] apb_standby_idle,
  input  logic [15:0] apb_sleep_idle,
  input  logic [15:0] apb_timeout,
  input  logic        apb_config_changed,
  input  logic [4:0]  apb_clear_events,
  input  logic        apb_clear_counts,
  output logic        apb_clear_busy,
  output logic        apb_link_reset,
  output logic        apb_link_ready,

  input  logic        link_clk,
  input  logic        link_rst_n,
  output logic [15:0] cfg_standby_idle,
  output logic [15:0] cfg_sleep_idle,
  output logic [15:0] cfg_timeout,
  output logic        cfg_clear_valid,
  output logic [4:0]  cfg_clear_events,
  output logic        cfg_clear_counts,
  output logic        cfg_valid
);

  typedef struct packed {
    logic [15:0] standby_idle;
    logic [15:0] sleep_idle;
    logic [15:0] timeout;
    logic [4:0]  clear_events;
    logic        clear_counts;
  } config_word_t;

  logic         request_toggle;
  config_word_t word;
  logic         history;

  // apb side: view of the link
  logic link_rst_sync_n;
  logic link_wanted;
  logic link_wanted_sync;
  logic acknowledge_sync;

  sync_2ff #(.WIDTH(3)) u_sync_apb (
    .clk      (apb_clk),
    .data_in  ({link_rst_n, link_wanted, history}),
    .data_out ({link_rst_sync_n, link_wanted_sync, acknowledge_sync})
  );

  assign apb_link_reset = ~link_rst_sync_n;
  assign apb_link_ready = link_rst_sync_n & ~link_wanted_sync;

  // apb side: pending work
  logic       send_pending;
  logic [4:0] clear_events_pending;
  logic       clear_counts_pending;
  logic       idle;
  logic       send;

  assign idle = request_toggle == acknowledge_sync;
  assign send = idle & link_rst_sync_n & (send_pending | link_wanted_sync | (|clear_events_pending) | clear_counts_pending);

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      send_pending <= 1'b1;
      clear_events_pending <= '0;
      clear_counts_pending <= 1'b0;
    end else begin
      send_pending <= apb_config_changed | (send_pending & ~send);
      clear_events_pending <= apb_clear_events | (send ? 5'd0 : clear_events_pending);
      clear_counts_pending <= apb_clear_counts | (clear_counts_pending & ~send);
    end
  end

  // apb side: launch
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request_toggle <= 1'b0;
    end else if (send) begin
      request_toggle <= ~request_toggle;
    end
  end

  // held stable across an apb reset so that a late edge still sees a whole word
  always_ff @(posedge apb_clk) begin
    if (send) begin
      word.standby_idle <= apb_standby_idle;
      word.sleep_idle <= apb_sleep_idle;
      word.timeout <= apb_timeout;
      word.clear_events <= clear_events_pending;
      word.clear_counts <= clear_counts_pending;
    end
  end

  // clears in flight, for the event read mask
  logic word_has_clear;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      word_has_clear <= 1'b0;
    end else if (send) begin
      word_has_clear <= (|clear_events_pending) | clear_counts_pending;
    end
  end

  assign apb_clear_busy = (|clear_events_pending) | clear_counts_pending | (~idle & word_has_clear);

  // link side: view of apb
  logic apb_rst_sync_n;
  logic request_sync;
  logic capture;

  sync_2ff #(.WIDTH(2)) u_sync_link (
    .clk      (link_clk),
    .data_in  ({apb_rst_n, request_toggle}),
    .data_out ({apb_rst_sync_n, request_sync})
  );

  // the history follows the synchronizer, so neither reset can make an edge
  always_ff @(posedge link_clk) begin
    history <= request_sync;
  end

  assign capture = (request_sync != history) & link_rst_n & apb_rst_sync_n;

  // link side: capture
  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      cfg_standby_idle <= STANDBY_IDLE_RESET;
      cfg_sleep_idle <= SLEEP_IDLE_RESET;
      cfg_timeout <= TIMEOUT_RESET;
      cfg_clear_valid <= 1'b0;
      cfg_clear_events <= '0;
      cfg_clear_counts <= 1'b0;
      link_wanted <= 1'b1;
    end else begin
      cfg_clear_valid <= capture;
      if (capture) begin
        cfg_standby_idle <= word.standby_idle;
        cfg_sleep_idle <= word.sleep_idle;
        cfg_timeout <= word.timeout < TIMEOUT_MIN ? TIMEOUT_MIN : word.timeout;
        cfg_clear_events <= word.clear_events;
        cfg_clear_counts <= word.clear_counts;
        link_wanted <= 1'b0;
      end
    end
  end

  assign cfg_valid = ~link_wanted;

endmodule
