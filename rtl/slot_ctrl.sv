// Dispatch handshake and slot table, allocating slots in order.
module slot_ctrl (
  input  logic             clk,
  input  logic             rst_n,

  // DISPATCH
  input  logic             disp_valid,
  input  logic [8:0]       disp_len,
  output logic             tail_free,          // registered, gated at the port
  output logic [4:0]       disp_slot,

  // RELEASE
  input  logic             slot_release,       // release_slot is freed at this edge
  input  logic [4:0]       release_slot,

  // SLOT TABLE
  output logic [31:0]      slot_alloc,
  output logic [31:0][4:0] slot_last_quarter,  // index of the slot's last quarter
  output logic             alloc_valid,
  output logic [4:0]       alloc_slot,
  output logic [4:0]       alloc_last_quarter,

  // TABLE COPIES IN THE LINKS
  output logic             table_alloc,
  output logic [4:0]       table_alloc_slot,
  output logic [4:0]       table_alloc_last,
  output logic             table_free,
  output logic [4:0]       table_free_slot,

  // STATUS
  output logic [5:0]       status_in_use,      // less a slot freed at this edge
  output logic             err_bad_length
);

  logic       reset_n;
  logic       accept;
  logic [5:0] slots_in_use;
  logic [5:0] in_use_kept;
  logic [5:0] in_use_added;
  logic [8:0] alloc_len;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // DISPATCH STAGE
  // The slot count includes a dispatch that is still in the allocation register.
  // Slots leave in the order they were given, so the tail slot is free whenever
  // fewer than 32 are counted. Both counts are formed ahead of the late disp_valid.
  assign accept = disp_valid & tail_free;
  assign in_use_kept = slots_in_use - {5'd0, slot_release};
  assign in_use_added = in_use_kept + 6'd1;
  assign status_in_use = in_use_kept;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_free <= 1'b0;
      disp_slot <= 5'd0;
      slots_in_use <= 6'd0;
      alloc_valid <= 1'b0;
      alloc_slot <= 5'd0;
    end else begin
      if (accept) begin
        tail_free <= ~in_use_added[5];
        disp_slot <= disp_slot + 5'd1;
        slots_in_use <= in_use_added;
      end else begin
        tail_free <= ~in_use_kept[5];
        slots_in_use <= in_use_kept;
      end
      alloc_valid <= accept;
      alloc_slot <= disp_slot;
    end
  end

  always_ff @(posedge clk) begin
    alloc_len <= disp_len;
  end

  // ALLOCATION
  // A length of 0 or above 256 takes the whole slot and is reported.
  assign err_bad_length = alloc_valid & ((alloc_len == 9'd0) | (alloc_len > 9'd256));
  assign alloc_last_quarter = err_bad_length ? 5'd31 : 5'((alloc_len - 9'd1) >> 3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_alloc <= 32'd0;
    end else begin
      if (alloc_valid)
        slot_alloc[alloc_slot] <= 1'b1;
      if (slot_release)
        slot_alloc[release_slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid)
      slot_last_quarter[alloc_slot] <= alloc_last_quarter;
  end

  // LINK TABLE UPDATES
  // The links keep their own copies of the table, written one edge after these
  // registers. A copy therefore knows a slot two edges after its dispatch
  // handshake and forgets it two edges after the release select that frees it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_alloc <= 1'b0;
      table_free <= 1'b0;
    end else begin
      table_alloc <= alloc_valid;
      table_free <= slot_release;
    end
  end

  always_ff @(posedge clk) begin
    table_alloc_slot <= alloc_slot;
    table_alloc_last <= alloc_last_quarter;
    table_free_slot <= release_slot;
  end

endmodule
