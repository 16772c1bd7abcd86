module regs
  import smlc_pkg::*;
#(
  parameter int OT_ENTRIES = 128
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // upper data bits belong to no field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  output logic [15:0] standby_idle,
  output logic [15:0] sleep_idle,
  output logic [15:0] timeout,
  output logic        config_changed,
  output logic [4:0]  clear_events,
  output logic        clear_counts,
  input  logic        clear_busy,
  input  logic        link_reset,

  input  logic        status_capture,
  input  logic [1:0]  status_link_state,
  input  logic [1:0]  status_pwr_state,
  input  logic [4:0]  status_events,
  input  logic [15:0] count_crc_error,
  input  logic [15:0] count_retry,
  input  logic [15:0] count_not_accepted,
  input  logic [15:0] count_timeout
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_VERSION = 12'h004;
  localparam logic [11:0] ADDR_OT_SIZE = 12'h008;
  localparam logic [11:0] ADDR_STANDBY_IDLE = 12'h010;
  localparam logic [11:0] ADDR_SLEEP_IDLE = 12'h014;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h018;
  localparam logic [11:0] ADDR_LINK_STATUS = 12'h020;
  localparam logic [11:0] ADDR_EVENTS = 12'h024;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h028;
  localparam logic [11:0] ADDR_CRC_ERRORS = 12'h030;
  localparam logic [11:0] ADDR_RETRIES = 12'h034;
  localparam logic [11:0] ADDR_NOT_ACCEPTED = 12'h038;
  localparam logic [11:0] ADDR_TIMEOUTS = 12'h03C;
  localparam logic [11:0] ADDR_COUNT_CLEAR = 12'h040;

  // input registers
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [15:0] pwdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge clk) begin
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr;
    pwdata_q <= apb_pwdata[15:0];
  end

  // the setup phase, seen one cycle late, gives one wait state; an access
  // whose setup fell in the reset is answered late instead of hanging
  logic respond;
  logic answered;
  logic write;
  logic mapped;

  assign respond = psel_q & (~penable_q | ~answered);
  assign write = respond & pwrite_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answered <= 1'b0;
    end else begin
      answered <= respond | (answered & psel_q & penable_q);
    end
  end

  always_comb begin
    case (paddr_q)
      ADDR_ID, ADDR_VERSION, ADDR_OT_SIZE,
      ADDR_STANDBY_IDLE, ADDR_SLEEP_IDLE, ADDR_TIMEOUT,
      ADDR_LINK_STATUS, ADDR_EVENTS, ADDR_IRQ_ENABLE,
      ADDR_CRC_ERRORS, ADDR_RETRIES, ADDR_NOT_ACCEPTED, ADDR_TIMEOUTS,
      ADDR_COUNT_CLEAR: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  // configuration registers
  logic [4:0] irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      standby_idle <= STANDBY_IDLE_RESET;
      sleep_idle <= SLEEP_IDLE_RESET;
      timeout <= TIMEOUT_RESET;
      irq_enable <= '0;
      config_changed <= 1'b0;
    end else begin
      config_changed <= 1'b0;
      if (write && paddr_q == ADDR_STANDBY_IDLE) begin
        standby_idle <= pwdata_q[15:0];
        config_changed <= 1'b1;
      end
      if (write && paddr_q == ADDR_SLEEP_IDLE) begin
        sleep_idle <= pwdata_q[15:0];
        config_changed <= 1'b1;
      end
      if (write && paddr_q == ADDR_TIMEOUT) begin
        timeout <= pwdata_q[15:0];
        config_changed <= 1'b1;
      end
      if (write && paddr_q == ADDR_IRQ_ENABLE) begin
        irq_enable <= pwdata_q[4:0];
      end
    end
  end

  // clear requests
  logic [4:0] write_clear_events;
  logic       write_clear_counts;

  assign write_clear_events = (write && paddr_q == ADDR_EVENTS) ? pwdata_q[4:0] : 5'd0;
  assign write_clear_counts = write && paddr_q == ADDR_COUNT_CLEAR && pwdata_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_events <= '0;
      clear_counts <= 1'b0;
    end else begin
      clear_events <= write_clear_events;
      clear_counts <= write_clear_counts;
    end
  end

  // cleared bits and counters read as zero until two status words have come
  // in after the clear was delivered, since the first may predate the clear
  logic [4:0] hidden_events;
  logic       hidden_counts;
  logic [1:0] settle_count;
  logic       settled;

  assign settled = settle_count == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hidden_events <= '0;
      hidden_counts <= 1'b0;
      settle_count <= '0;
    end else if ((|write_clear_events) || write_clear_counts) begin
      hidden_events <= hidden_events | write_clear_events;
      hidden_counts <= hidden_counts | write_clear_counts;
      settle_count <= '0;
    end else if (clear_busy) begin
      settle_count <= '0;
    end else if (settled) begin
      hidden_events <= '0;
      hidden_counts <= 1'b0;
    end else if (status_capture) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  logic [4:0]  events;
  logic [15:0] shown_crc_error;
  logic [15:0] shown_retry;
  logic [15:0] shown_not_accepted;
  logic [15:0] shown_timeout;

  assign events = status_events & ~hidden_events;
  assign shown_crc_error = hidden_counts ? 16'd0 : count_crc_error;
  assign shown_retry = hidden_counts ? 16'd0 : count_retry;
  assign shown_not_accepted = hidden_counts ? 16'd0 : count_not_accepted;
  assign shown_timeout = hidden_counts ? 16'd0 : count_timeout;

  // read data
  logic [31:0] read_data;

  always_comb begin
    case (paddr_q)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_VERSION: read_data = VERSION_VALUE;
      ADDR_OT_SIZE: read_data = 32'(OT_ENTRIES);
      ADDR_STANDBY_IDLE: read_data = {16'd0, standby_idle};
      ADDR_SLEEP_IDLE: read_data = {16'd0, sleep_idle};
      ADDR_TIMEOUT: read_data = {16'd0, timeout};
      ADDR_LINK_STATUS: read_data = {27'd0, link_reset, status_pwr_state, status_link_state};
      ADDR_EVENTS: read_data = {27'd0, events};
      ADDR_IRQ_ENABLE: read_data = {27'd0, irq_enable};
      ADDR_CRC_ERRORS: read_data = {16'd0, shown_crc_error};
      ADDR_RETRIES: read_data = {16'd0, shown_retry};
      ADDR_NOT_ACCEPTED: read_data = {16'd0, shown_not_accepted};
      ADDR_TIMEOUTS: read_data = {16'd0, shown_timeout};
      default: read_data = 32'd0;
    endcase
  end

  // apb response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond & ~mapped;
      if (respond) begin
        apb_prdata <= pwrite_q ? 32'd0 : read_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(events & irq_enable);
    end
  end

endmodule
