// Receive side of one response link, from the pins to the crossbar.
module link_rx (
  input  logic             clk,
  input  logic             rst_n,

  // LINK PINS
  input  logic             rsp_valid,
  input  logic [9:0]       rsp_tag,
  input  logic [511:0]     rsp_data,
  output logic             rsp_credit,

  // SLOT TABLE
  input  logic [31:0]      slot_alloc,
  input  logic [31:0][4:0] slot_last_quarter,
  input  logic             alloc_valid,   // table write at this edge
  input  logic [4:0]       alloc_slot,
  input  logic [4:0]       alloc_last_quarter,
  input  logic             slot_release,  // slot freed at this edge
  input  logic [4:0]       release_slot,

  // OUTPUT STAGE
  output logic             out_valid,
  output logic [9:0]       out_tag,
  output logic [511:0]     out_data,
  input  logic             out_take,

  // EVENTS
  output logic             beat_seen,
  output logic             err_unallocated,
  output logic             err_past_length,
  output logic             err_no_credit,
  output logic [9:0]       err_tag
);

  logic         in_valid;
  logic [9:0]   in_tag;
  logic [511:0] in_data;
  logic [7:0]   held_credits;     // credits the partner holds, as counted here
  logic [7:0]   held_next;
  logic [7:0]   pending_credits;  // credits owed to the partner
  logic [3:0]   start_delay;
  logic         credit_pulse;
  logic [1:0]   credit_return;
  logic         no_credit;
  logic         credited;
  logic [4:0]   rsp_slot;
  logic         slot_fresh;
  logic         slot_open_next;
  logic [4:0]   slot_last_next;
  logic         slot_open;
  logic         in_range;
  logic         beat_legal;
  logic         beat_dropped;
  logic         queue_empty;
  logic         read_issue;
  logic         read_landing;
  logic         read_allow;
  logic [9:0]   read_tag;
  logic [511:0] read_data;
  logic         hold_valid;
  logic [9:0]   hold_tag;
  logic [511:0] hold_data;
  logic         out_free;
  logic         bypass;
  logic         queue_write;
  logic         source_valid;
  logic [9:0]   source_tag;
  logic [511:0] source_data;
  logic         credit_send;

  // SLOT LOOKUP
  // The slot table is read with the tag at the pins, and a table write or free at
  // the same edge is forwarded, so the check lands in the input register as if it
  // had been made there.
  assign rsp_slot = rsp_tag[9:5];
  assign slot_fresh = alloc_valid & (alloc_slot == rsp_slot);
  assign slot_open_next = slot_fresh | (slot_alloc[rsp_slot] & ~(slot_release & (release_slot == rsp_slot)));
  assign slot_last_next = slot_fresh ? alloc_last_quarter : slot_last_quarter[rsp_slot];

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      slot_open <= 1'b0;
      in_range <= 1'b0;
    end else begin
      in_valid <= rsp_valid;
      slot_open <= slot_open_next;
      in_range <= (rsp_tag[4:0] <= slot_last_next);
    end
  end

  always_ff @(posedge clk) begin
    in_tag <= rsp_tag;
    in_data <= rsp_data;
  end

  assign beat_seen = in_valid;

  // LEGALITY CHECK
  // A beat without a credit is judged on that alone, and a beat for a free slot is
  // not also checked against the stale length.
  assign credited = in_valid & ~no_credit;
  assign beat_legal = credited & slot_open & in_range;
  assign beat_dropped = credited & ~beat_legal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
  // A queued beat still in the macro read must not meet a bypassing beat. The hold
  // register must be free, which keeps the take off the macro write enables.
  assign bypass = beat_legal & queue_empty & ~read_landing & ~hold_valid;
  assign queue_write = beat_legal & ~bypass;

  skid_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_claim  (in_valid),
    .write_valid  (queue_write),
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
    if (!rst_n) begin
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
    if (!rst_n) begin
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

  assign rsp_credit = credit_pulse & rst_n;

endmodule
