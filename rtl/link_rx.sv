// Receive side of one response link, from the pins to the crossbar.
module link_rx (
  input  logic         clk,
  input  logic         rst_n,

  // LINK PINS
  input  logic         rsp_valid,
  input  logic [9:0]   rsp_tag,
  input  logic [511:0] rsp_data,
  output logic         credit_pulse,      // registered, gated at the port

  // SLOT TABLE UPDATES
  input  logic         table_alloc,       // written into the copy at this edge
  input  logic [4:0]   table_alloc_slot,
  input  logic [4:0]   table_alloc_last,
  input  logic         table_free,
  input  logic [4:0]   table_free_slot,

  // OUTPUT STAGE
  output logic         out_valid,
  output logic [9:0]   out_tag,
  output logic [511:0] out_data,
  input  logic         out_take,

  // EVENTS
  output logic         beat_seen,
  output logic         err_unallocated,
  output logic         err_past_length,
  output logic         err_no_credit,
  output logic [9:0]   err_tag
);

  logic             reset_n;
  logic [31:0]      table_open;
  logic [31:0][4:0] table_last;
  logic             in_valid;
  logic [9:0]       in_tag;
  logic [511:0]     in_data;
  logic [7:0]       held_credits;     // credits the partner holds, as counted here
  logic [7:0]       held_next;
  logic [7:0]       pending_credits;  // credits owed to the partner
  logic [3:0]       start_delay;
  logic [1:0]       credit_return;
  logic             no_credit;
  logic             credited;
  logic [4:0]       in_slot;
  logic             slot_open;
  logic             in_range;
  logic             beat_legal;
  logic             beat_dropped;
  logic             queue_empty;
  logic             read_issue;
  logic             read_landing;
  logic             read_allow;
  logic [9:0]       read_tag;
  logic [511:0]     read_data;
  logic             hold_valid;
  logic [9:0]       hold_tag;
  logic [511:0]     hold_data;
  logic             out_free;
  logic             bypass;
  logic             queue_keep;
  logic             source_valid;
  logic [9:0]       source_tag;
  logic [511:0]     source_data;
  logic             credit_send;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // SLOT TABLE COPY
  // A slot enters this copy two edges after its dispatch handshake, so a beat for
  // it must not be sampled at the pins any earlier.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_open <= 32'd0;
    end else begin
      if (table_free)
        table_open[table_free_slot] <= 1'b0;
      if (table_alloc)
        table_open[table_alloc_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (table_alloc)
      table_last[table_alloc_slot] <= table_alloc_last;
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n)
      in_valid <= 1'b0;
    else
      in_valid <= rsp_valid;
  end

  always_ff @(posedge clk) begin
    in_tag <= rsp_tag;
    in_data <= rsp_data;
  end

  assign beat_seen = in_valid;

  // LEGALITY CHECK
  // A beat without a credit is judged on that alone, and a beat for a free slot is
  // not also checked against the stale length.
  assign in_slot = in_tag[9:5];
  assign slot_open = table_open[in_slot];
  assign in_range = (in_tag[4:0] <= table_last[in_slot]);
  assign credited = in_valid & ~no_credit;
  assign beat_legal = credited & slot_open & in_range;
  assign beat_dropped = credited & ~beat_legal;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      err_unallocated <= 1'b0;
      err_past_length <= 1'b0;
      err_no_credit <= 1'b0;
    end else begin
      err_unallocated <= credited & ~slot_open;
      err_past_length <= credited & slot_open & ~in_range;
      err_no_credit <= in_valid & no_credit;
    end
  end

  always_ff @(posedge clk) begin
    err_tag <= in_tag;
  end

  // OUTPUT STAGE OCCUPANCY
  // The output register and the hold register form a two-entry queue. A read is
  // issued only if its data will find room when it lands, counting this cycle's
  // take. The take arrives late from the crossbar, so it only selects between two
  // answers formed beforehand.
  assign out_free = ~out_valid | out_take;
  assign read_allow = out_take ? (~hold_valid | ~read_landing) : (~out_valid | (~hold_valid & ~read_landing));

  // BYPASS
  // A queued beat still in the macro read must not meet a bypassing beat, and the
  // hold register must be free.
  assign bypass = beat_legal & queue_empty & ~read_landing & ~hold_valid;
  assign queue_keep = beat_legal & ~bypass;

  // Every credited beat is written into the macro before its legality is known,
  // which keeps the check off the macro pins. Only a kept beat moves the pointer.
  skid_queue u_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .write_claim  (credited),
    .write_keep   (queue_keep),
    .write_tag    (in_tag),
    .write_data   (in_data),
    .read_allow   (read_allow),
    .empty        (queue_empty),
    .read_issue   (read_issue),
    .read_landing (read_landing),
    .read_tag     (read_tag),
    .read_data    (read_data)
  );

  // OUTPUT AND HOLD REGISTERS
  // The read rule and the bypass rule leave the hold register empty whenever a beat
  // arrives. The hold register therefore takes every arriving beat while it is
  // empty, and only its valid bit depends on the late take.
  assign source_valid = read_landing | bypass;
  assign source_tag = read_landing ? read_tag : in_tag;
  assign source_data = read_landing ? read_data : in_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= hold_valid | source_valid;
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid | source_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_tag <= hold_valid ? hold_tag : source_tag;
      out_data <= hold_valid ? hold_data : source_data;
    end
    if (~hold_valid) begin
      hold_tag <= source_tag;
      hold_data <= source_data;
    end
  end

  // CREDITS
  // The 128 initial credits sit in the pending count from reset and leave one a
  // cycle once the start delay has run out. Returns are counted one cycle late.
  assign credit_send = (&start_delay) & (pending_credits != 8'd0);
  assign held_next = held_credits + {7'd0, credit_pulse} - {7'd0, credited};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_delay <= 4'd0;
      pending_credits <= 8'd128;
      credit_return <= 2'd0;
      held_credits <= 8'd0;
      no_credit <= 1'b1;
      credit_pulse <= 1'b0;
    end else begin
      if (~&start_delay)
        start_delay <= start_delay + 4'd1;
      credit_return <= {1'b0, read_issue} + {1'b0, bypass | beat_dropped};
      pending_credits <= pending_credits + {6'd0, credit_return} - {7'd0, credit_send};
      held_credits <= held_next;
      no_credit <= (held_next == 8'd0);
      credit_pulse <= credit_send;
    end
  end

endmodule
