// APB interface in pclk with every register and counter in the core clock domain.
module apb_regs (
  // APB
  input  logic            pclk,
  input  logic            presetn,  // synchronized
  input  logic            core_rst_n,  // core reset, synchronized to pclk
  input  logic            apb_psel,
  input  logic            apb_penable,
  input  logic            apb_pwrite,
  input  logic [11:0]     apb_paddr,
  input  logic [31:0]     apb_pwdata,
  output logic [31:0]     apb_prdata,
  output logic            apb_ready,  // registered, gated at the port
  output logic            apb_pslverr,

  // CORE
  input  logic            clk,
  input  logic            rst_n,    // synchronized

  // EVENTS
  input  logic [1:0]      beat_seen,
  input  logic [1:0]      err_unallocated,
  input  logic [1:0]      err_past_length,
  input  logic [1:0]      err_no_credit,
  input  logic [1:0][9:0] err_tag,
  input  logic            err_duplicate,
  input  logic            err_bad_length,
  input  logic            released,
  input  logic [3:0]      stat_stall,
  input  logic [3:0]      stat_rgs_hit,

  // STATUS AND CONFIGURATION
  input  logic [5:0]      slots_in_use,
  input  logic [7:0]      head,
  input  logic [4:0]      tail_slot,
  output logic [4:0]      cfg_rgs_window
);

  localparam logic [31:0] ID_VALUE = 32'h564C5242;

  // Word addresses
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CONFIG      = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_ERROR       = 10'h003;
  localparam logic [9:0] ADDR_ERROR_TAG   = 10'h004;
  localparam logic [9:0] ADDR_COUNT_CLEAR = 10'h005;
  localparam logic [9:0] ADDR_CYCLES      = 10'h008;
  localparam logic [9:0] ADDR_FILLS0      = 10'h009;
  localparam logic [9:0] ADDR_FILLS1      = 10'h00A;
  localparam logic [9:0] ADDR_RELEASES    = 10'h00B;
  localparam logic [9:0] ADDR_STALLS      = 10'h00C;
  localparam logic [9:0] ADDR_RGS_HITS    = 10'h010;

  localparam int COUNTERS = 9;

  logic                      reset_n;        // core side
  logic                      request;        // held until the core side answers
  logic [9:0]                request_addr;
  logic                      request_write;
  logic [4:0]                request_data;   // only the low bits are ever written
  logic                      acknowledge;
  logic                      armed;
  logic                      ack_apb;
  logic                      armed_apb;
  logic                      request_core;
  logic                      start;
  logic                      refuse;
  logic                      execute;
  logic                      write;
  logic [31:0]               answer_data;
  logic                      answer_error;
  logic [31:0]               read_value;
  logic                      mapped;
  logic [4:0]                error_bits;
  logic [4:0]                error_kept;
  logic [4:0]                error_set;
  logic [9:0]                error_tag;
  logic                      error_link;
  logic                      tag_held;
  logic                      tag_kept;
  logic [1:0]                beat_error;
  logic                      count_clear;
  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0]       low_full;       // low half of the counter is all ones

  // APB SIDE
  // An access starts only once the previous acknowledge has fallen. It ends with an
  // error, without reaching the core or before its answer is taken, while the core
  // reset is asserted, and while the core is not armed, which is the case from a core
  // reset until the core has seen the request low. The reset wins over an answer that
  // crosses at the same edge, since the reset undoes what the core executed.
  assign start = apb_psel & apb_penable & ~apb_ready & ~request & ~ack_apb;
  assign refuse = ~core_rst_n | ~armed_apb;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request <= 1'b0;
      apb_ready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_ready <= 1'b0;
      if ((start | request) & refuse) begin
        request <= 1'b0;
        apb_ready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (start) begin
        request <= 1'b1;
      end else if (request & ack_apb) begin
        request <= 1'b0;
        apb_ready <= 1'b1;
        apb_pslverr <= answer_error;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      request_addr <= apb_paddr[11:2];
      request_write <= apb_pwrite;
      request_data <= apb_pwdata[4:0];
    end
    if ((start | request) & refuse)
      apb_prdata <= 32'd0;
    else if (request & ack_apb)
      apb_prdata <= answer_data;
  end

  // HANDSHAKE SYNCHRONIZERS
  vlrb_sync #(.WIDTH(2)) u_sync_apb (
    .clk (pclk),
    .d   ({acknowledge, armed}),
    .q   ({ack_apb, armed_apb})
  );

  vlrb_sync #(.WIDTH(1)) u_sync_core (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  // CORE SIDE
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // A request still high after a core reset came from before it and is never run.
  assign execute = request_core & armed & ~acknowledge;
  assign write = execute & request_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (~request_core)
        armed <= 1'b1;
      if (execute)
        acknowledge <= 1'b1;
      else if (~request_core)
        acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      answer_data <= mapped ? read_value : 32'd0;
      answer_error <= ~mapped;
    end
  end

  // READ MUX
  always_comb begin
    mapped = 1'b1;
    read_value = 32'd0;
    case (request_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CONFIG:      read_value = {27'd0, cfg_rgs_window};
      ADDR_STATUS:      read_value = {11'd0, tail_slot, head[2:0], head[7:3], 2'd0, slots_in_use};
      ADDR_ERROR:       read_value = {27'd0, error_bits};
      ADDR_ERROR_TAG:   read_value = {15'd0, error_link, 6'd0, error_tag};
      ADDR_COUNT_CLEAR: read_value = 32'd0;
      ADDR_CYCLES:      read_value = counter[0];
      ADDR_FILLS0:      read_value = counter[1];
      ADDR_FILLS1:      read_value = counter[2];
      ADDR_RELEASES:    read_value = counter[3];
      ADDR_STALLS:      read_value = counter[4];
      ADDR_RGS_HITS + 10'd0: read_value = counter[5];
      ADDR_RGS_HITS + 10'd1: read_value = counter[6];
      ADDR_RGS_HITS + 10'd2: read_value = counter[7];
      ADDR_RGS_HITS + 10'd3: read_value = counter[8];
      default:          mapped = 1'b0;
    endcase
  end

  // CONFIG
  always_ff @(posedge clk) begin
    if (!reset_n)
      cfg_rgs_window <= 5'd12;
    else if (write && (request_addr == ADDR_CONFIG))
      cfg_rgs_window <= request_data;
  end

  // ERROR AND ERROR_TAG
  // New events win over a clear in the same cycle. The tag is taken from the first
  // beat error after every error bit was clear, link 0 first.
  assign beat_error = err_unallocated | err_past_length | err_no_credit;
  assign error_set = {err_bad_length, |err_no_credit, err_duplicate, |err_past_length, |err_unallocated};
  assign error_kept = (write && (request_addr == ADDR_ERROR)) ? error_bits & ~request_data : error_bits;
  assign tag_kept = tag_held & (error_kept != 5'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_bits <= 5'd0;
      error_tag <= 10'd0;
      error_link <= 1'b0;
      tag_held <= 1'b0;
    end else begin
      error_bits <= error_kept | error_set;
      tag_held <= tag_kept | (|beat_error);
      if (~tag_kept & (|beat_error)) begin
        error_tag <= beat_error[0] ? err_tag[0] : err_tag[1];
        error_link <= ~beat_error[0];
      end
    end
  end

  // COUNTERS
  // The carry into the high half comes from a flag kept beside the low half, which
  // splits the 32-bit increment into two of 16 bits.
  assign count_clear = write & (request_addr == ADDR_COUNT_CLEAR) & request_data[0];
  assign count_event = {stat_rgs_hit, |stat_stall, released, beat_seen, 1'b1};

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!reset_n || count_clear) begin
        counter[index] <= 32'd0;
        low_full[index] <= 1'b0;
      end else if (count_event[index]) begin
        counter[index][15:0] <= counter[index][15:0] + 16'd1;
        if (low_full[index])
          counter[index][31:16] <= counter[index][31:16] + 16'd1;
        low_full[index] <= (counter[index][15:0] == 16'hFFFE);
      end
    end
  end

endmodule
