module pwr
  import smlc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] cfg_standby_idle,
  input  logic [15:0] cfg_sleep_idle,

  input  logic        axi_cmd_accept,
  input  logic        front_idle,
  input  logic        ot_empty,
  input  logic        resp_idle,
  input  logic        link_idle,
  input  logic        link_up,

  output logic [1:0]  phy_pwr_req,
  input  logic [1:0]  phy_pwr_ack,

  output logic        unit_clock_enable,
  output logic        pwr_active,
  output logic        pwr_resume,
  output logic [1:0]  pwr_state
);

  typedef enum logic [2:0] {
    ACTIVE,
    TO_STANDBY,
    STANDBY,
    TO_SLEEP,
    SLEEP,
    WAKING
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [1:0]  ack_q;
  logic        request_settled;
  logic        active_q;
  logic        idle;
  logic [15:0] idle_count;

  always_ff @(posedge clk) begin
    ack_q <= phy_pwr_ack;
  end

  // an ack sampled while the phy still saw a standby or sleep request can be followed by its
  // act on that request, so waking takes ack_q only after a cycle of active request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_settled <= 1'b1;
    end else begin
      request_settled <= phy_pwr_req == PWR_ACTIVE;
    end
  end

  assign idle = ot_empty & front_idle & resp_idle & link_idle & link_up & ~axi_cmd_accept;

  // a phy that leaves active late, after a withdrawn request, takes the link
  // out of active until it reports active again; any busy flag wakes the
  // link as well as a handshake, so a command accepted just before the
  // request cannot wait in standby
  always_comb begin
    state_next = state;
    case (state)
      ACTIVE: begin
        if (ack_q != PWR_ACTIVE) begin
          state_next = WAKING;
        end else if (idle && cfg_standby_idle != 16'd0 && idle_count >= cfg_standby_idle) begin
          state_next = TO_STANDBY;
        end
      end
      TO_STANDBY: begin
        if (!idle) begin
          state_next = WAKING;
        end else if (ack_q == PWR_STANDBY) begin
          state_next = STANDBY;
        end
      end
      STANDBY: begin
        if (!idle) begin
          state_next = WAKING;
        end else if (cfg_sleep_idle != 16'd0 && idle_count >= cfg_sleep_idle) begin
          state_next = TO_SLEEP;
        end
      end
      TO_SLEEP: begin
        if (!idle) begin
          state_next = WAKING;
        end else if (ack_q == PWR_SLEEP) begin
          state_next = SLEEP;
        end
      end
      SLEEP: begin
        if (!idle) begin
          state_next = WAKING;
        end
      end
      default: begin
        if (ack_q == PWR_ACTIVE && request_settled) begin
          state_next = ACTIVE;
        end
      end
    endcase
  end

  // starts by waking, in case the phy is not active after a link reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAKING;
    end else begin
      state <= state_next;
    end
  end

  // idle cycles in active, then in standby
  always_ff @(posedge clk) begin
    if (!rst_n || !idle || state_next != state) begin
      idle_count <= '0;
    end else if (idle_count != 16'hFFFF) begin
      idle_count <= idle_count + 16'd1;
    end
  end

  // registered outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_pwr_req <= PWR_ACTIVE;
      unit_clock_enable <= 1'b1;
      active_q <= 1'b0;
      pwr_resume <= 1'b0;
      pwr_state <= PWR_TRANSITION;
    end else begin
      active_q <= state_next == ACTIVE;
      pwr_resume <= state == WAKING && state_next == ACTIVE;
      unit_clock_enable <= state_next inside {ACTIVE, TO_STANDBY, WAKING};
      case (state_next)
        TO_STANDBY, STANDBY: phy_pwr_req <= PWR_STANDBY;
        TO_SLEEP, SLEEP: phy_pwr_req <= PWR_SLEEP;
        default: phy_pwr_req <= PWR_ACTIVE;
      endcase
      case (state_next)
        ACTIVE: pwr_state <= PWR_ACTIVE;
        STANDBY: pwr_state <= PWR_STANDBY;
        SLEEP: pwr_state <= PWR_SLEEP;
        default: pwr_state <= PWR_TRANSITION;
      endcase
    end
  end

  // ack_q is aligned with the input flops of phy_rx_data, so a cycle whose ack_q is not 00
  // is never active
  assign pwr_active = active_q & (ack_q == PWR_ACTIVE);

endmodule
