module cdc_status (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_config_valid,
  input  logic [1:0]  link_state,
  input  logic [1:0]  pwr_state,
  input  logic [4:0]  events,
  input  logic [15:0] count_crc_error,
  input  logic [15:0] count_retry,
  input  logic [15:0] count_not_accepted,
  input  logic [15:0] count_timeout,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_link_ready,
  output logic        apb_capture,
  output logic [1:0]  apb_link_state,
  output logic [1:0]  apb_pwr_state,
  output logic [4:0]  apb_events,
  output logic [15:0] apb_count_crc_error,
  output logic [15:0] apb_count_retry,
  output logic [15:0] apb_count_not_accepted,
  output logic [15:0] apb_count_timeout
);

  localparam int WORD_BITS = 73;

  logic                 launch_toggle;
  logic [WORD_BITS-1:0] word;
  logic                 history;

  // link side
  logic acknowledge_sync;
  logic idle;
  logic launch;

  sync_2ff u_sync_link (
    .clk      (link_clk),
    .data_in  (history),
    .data_out (acknowledge_sync)
  );

  assign idle = launch_toggle == acknowledge_sync;

  // after a link reset nothing is launched until the configuration is back,
  // by which time the apb side has settled and no late capture can see a
  // word change
  assign launch = idle & link_config_valid;

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      launch_toggle <= 1'b0;
    end else if (launch) begin
      launch_toggle <= ~launch_toggle;
    end
  end

  always_ff @(posedge link_clk) begin
    if (link_rst_n && launch) begin
      word <= {link_state, pwr_state, events, count_crc_error, count_retry, count_not_accepted, count_timeout};
    end
  end

  // apb side
  logic launch_sync;

  sync_2ff u_sync_apb (
    .clk      (apb_clk),
    .data_in  (launch_toggle),
    .data_out (launch_sync)
  );

  always_ff @(posedge apb_clk) begin
    history <= launch_sync;
  end

  assign apb_capture = (launch_sync != history) & apb_rst_n & apb_link_ready;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n || !apb_link_ready) begin
      {apb_link_state, apb_pwr_state, apb_events} <= '0;
      {apb_count_crc_error, apb_count_retry, apb_count_not_accepted, apb_count_timeout} <= '0;
    end else if (apb_capture) begin
      {apb_link_state, apb_pwr_state, apb_events, apb_count_crc_error, apb_count_retry, apb_count_not_accepted, apb_count_timeout} <= word;
    end
  end

endmodule
