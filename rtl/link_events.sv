module link_events (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ev_crc_error,
  input  logic        ev_retry,
  input  logic        ev_not_accepted,
  input  logic        ev_timeout,
  input  logic        ev_link_init,

  input  logic        clear_valid,
  input  logic [4:0]  clear_events,
  input  logic        clear_counts,

  output logic [4:0]  events,
  output logic [15:0] count_crc_error,
  output logic [15:0] count_retry,
  output logic [15:0] count_not_accepted,
  output logic [15:0] count_timeout
);

  logic [4:0] pulses;
  logic       counts_cleared;

  assign pulses = {ev_link_init, ev_timeout, ev_not_accepted, ev_retry, ev_crc_error};
  assign counts_cleared = clear_valid & clear_counts;

  // sticky bits, a new event wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else if (clear_valid) begin
      events <= (events & ~clear_events) | pulses;
    end else begin
      events <= events | pulses;
    end
  end

  // saturating counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_crc_error <= '0;
      count_retry <= '0;
      count_not_accepted <= '0;
      count_timeout <= '0;
    end else begin
      count_crc_error <= next_count(count_crc_error, ev_crc_error, counts_cleared);
      count_retry <= next_count(count_retry, ev_retry, counts_cleared);
      count_not_accepted <= next_count(count_not_accepted, ev_not_accepted, counts_cleared);
      count_timeout <= next_count(count_timeout, ev_timeout, counts_cleared);
    end
  end

  function automatic logic [15:0] next_count(logic [15:0] count, logic event_pulse, logic cleared);
    logic [15:0] base;
    base = cleared ? 16'd0 : count;
    if (event_pulse && base != 16'hFFFF) begin
      return base + 16'd1;
    end
    return base;
  endfunction

endmodule
