module link_ctrl
  import smlc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] cfg_timeout,
  input  logic        cfg_valid,
  input  logic        pwr_active,
  input  logic        pwr_resume,

  input  logic        not_accepted_received,
  input  logic        packet_timeout,
  input  logic        resync_done,
  output logic        send_enable,
  output logic        await_response,
  output logic        response_resend,

  output logic        sequence_request,
  output logic        sequence_reset,
  input  logic        sequence_done,
  output logic        status_request,
  input  logic        status_sent,

  input  logic        window_empty,
  input  logic        tx_idle,
  input  logic        rx_idle,
  input  logic        rx_stopped,

  output logic        link_up,
  output logic [1:0]  link_state,
  output logic        link_idle,
  output logic        ev_timeout,
  output logic        ev_link_init
);

  typedef enum logic [2:0] {
    STATE_INIT_RESET,
    STATE_INIT_ECHO,
    STATE_INIT_STATUS,
    STATE_INIT_WAIT,
    STATE_UP,
    STATE_RECOVER_REQUEST,
    STATE_RECOVER_WAIT
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [15:0] wait_left;
  logic        wait_expired;
  logic        timed_out;
  logic        restart;
  logic        restarted;
  logic        response_expired;

  assign wait_expired = wait_left == 16'd0;
  assign restart = state_next == STATE_INIT_RESET && state != STATE_INIT_RESET;

  always_comb begin
    state_next = state;
    timed_out = 1'b0;
    unique case (state)
      // An answer that arrives after its wait has expired is still taken, because with a round trip
      // just above TIMEOUT every later answer would miss its wait in the same way.
      STATE_INIT_RESET: begin
        if (resync_done && response_expired && !not_accepted_received) begin
          state_next = STATE_UP;
        end else if (resync_done) begin
          state_next = STATE_INIT_STATUS;
        end else if (sequence_done) begin
          state_next = STATE_INIT_ECHO;
        end
      end
      STATE_INIT_ECHO: begin
        if (resync_done) begin
          state_next = STATE_INIT_STATUS;
        end else if (wait_expired) begin
          state_next = STATE_INIT_RESET;
          timed_out = 1'b1;
        end
      end
      STATE_INIT_STATUS: begin
        if (sequence_done) begin
          state_next = STATE_INIT_WAIT;
        end
      end
      // A refusal in the flit after the fifth link-response copy meets resync_done in one
      // cycle, because the response takes one more register. The wait has ended with that
      // copy, so the refusal is answered with another link-request.
      STATE_INIT_WAIT: begin
        if (resync_done && not_accepted_received) begin
          state_next = STATE_INIT_STATUS;
        end else if (resync_done) begin
          state_next = STATE_UP;
        end else if (wait_expired) begin
          state_next = STATE_INIT_RESET;
          timed_out = 1'b1;
        end
      end
      // A die that is error-stopped too ignores the receiver's refusal, and with no packet
      // outstanding nothing times out, so a receiver stopped for TIMEOUT cycles asks itself.
      STATE_UP: begin
        if (packet_timeout) begin
          state_next = STATE_RECOVER_REQUEST;
          timed_out = 1'b1;
        end else if (not_accepted_received) begin
          state_next = STATE_RECOVER_REQUEST;
        end else if (rx_stopped && wait_expired) begin
          state_next = STATE_RECOVER_REQUEST;
          timed_out = 1'b1;
        end
      end
      STATE_RECOVER_REQUEST: begin
        if (resync_done && !not_accepted_received) begin
          state_next = STATE_UP;
        end else if (sequence_done && !resync_done) begin
          state_next = STATE_RECOVER_WAIT;
        end
      end
      STATE_RECOVER_WAIT: begin
        if (resync_done && not_accepted_received) begin
          state_next = STATE_RECOVER_REQUEST;
        end else if (resync_done) begin
          state_next = STATE_UP;
        end else if (wait_expired) begin
          state_next = STATE_RECOVER_REQUEST;
          timed_out = 1'b1;
        end
      end
      default: begin
        state_next = STATE_INIT_RESET;
      end
    endcase
  end

  // The first sequence waits for the phy to report active and for the configuration to be captured
  // again, so that every wait of initialisation is loaded from the programmed TIMEOUT.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_INIT_RESET;
      wait_left <= 16'd0;
      restarted <= 1'b0;
      response_expired <= 1'b0;
      link_up <= 1'b0;
      send_enable <= 1'b0;
      await_response <= 1'b0;
      response_resend <= 1'b0;
      sequence_request <= 1'b0;
      sequence_reset <= 1'b0;
      ev_timeout <= 1'b0;
      ev_link_init <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next != state || (state == STATE_UP && !rx_stopped)) begin
        wait_left <= cfg_timeout;
      end else if (!wait_expired) begin
        wait_left <= wait_left - 16'd1;
      end
      if (restart) begin
        restarted <= 1'b1;
        response_expired <= state == STATE_INIT_WAIT;
      end
      if (state_next == STATE_UP) begin
        link_up <= 1'b1;
      end
      send_enable <= state_next == STATE_UP;
      await_response <= state_next == STATE_INIT_ECHO || state_next == STATE_INIT_WAIT
                        || (state_next == STATE_INIT_RESET && (restarted || restart))
                        || state_next == STATE_RECOVER_REQUEST || state_next == STATE_RECOVER_WAIT;
      // The resend leaves with the link-response only while no link-request can start, so never in
      // the last cycle of the wait. Otherwise it waits for send_enable, behind any copies started.
      response_resend <= state_next == STATE_RECOVER_WAIT && !(state_next == state && wait_left == 16'd1);
      sequence_request <= (state_next == STATE_INIT_RESET && pwr_active && cfg_valid)
                        || state_next == STATE_INIT_STATUS
                        || state_next == STATE_RECOVER_REQUEST;
      sequence_reset <= state_next == STATE_INIT_RESET;
      ev_timeout <= timed_out;
      ev_link_init <= (state == STATE_INIT_WAIT || state == STATE_INIT_RESET) && state_next == STATE_UP;
    end
  end

  always_comb begin
    unique case (state)
      STATE_UP:              link_state = LINK_UP;
      STATE_RECOVER_REQUEST: link_state = LINK_RECOVERY;
      STATE_RECOVER_WAIT:    link_state = LINK_RECOVERY;
      default:               link_state = LINK_INIT;
    endcase
  end

  // status after the return to active, and after a link-response taken while rx is still
  // error-stopped, where the packet-not-accepted takes the status slot and makes the die ask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (pwr_resume || (resync_done && rx_stopped)) begin
      status_request <= 1'b1;
    end else if (status_sent) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_idle <= 1'b0;
    end else begin
      link_idle <= state == STATE_UP && window_empty && tx_idle && rx_idle && !status_request;
    end
  end

endmodule
