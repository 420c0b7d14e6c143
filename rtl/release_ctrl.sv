// Valid bitmaps, in-order head pointer and release select for the lane buses.
module release_ctrl (
  input  logic                 clk,
  input  logic                 rst_n,

  // LANE READY PIN
  input  logic                 lane_ready,

  // FILL REPORTS, PARTITION BY PORT
  input  logic [3:0][1:0]      done_valid,
  input  logic [3:0][1:0][7:0] done_tag,

  // SLOT TABLE
  input  logic [31:0]          slot_alloc,
  input  logic [31:0][4:0]     slot_last_quarter,
  input  logic                 alloc_valid,
  input  logic [4:0]           alloc_slot,
  input  logic [4:0]           alloc_last_quarter,
  output logic                 slot_release,  // frees release_slot at the next edge
  output logic [4:0]           release_slot,

  // RELEASE TO THE PARTITIONS
  output logic [3:0]           rel_valid,
  output logic [3:0]           rel_last,
  output logic [1:0]           rel_bank,
  output logic [5:0]           rel_row,
  output logic [7:0]           rel_head,

  // EVENTS
  output logic                 released,
  output logic                 err_duplicate
);

  logic                 reset_n;
  logic [255:0][3:0]    bitmap;           // group {slot, group} by quarter
  logic [255:0][3:0]    report_set;
  logic [3:0][1:0]      report_valid;     // reports of the last cycle, not yet in the bitmap
  logic [3:0][1:0][7:0] report_tag;
  logic [3:0][1:0]      duplicate_hit;
  logic [3:0]           duplicate_pair;
  logic                 lane_ready_pin;
  logic                 lane_ready_late;
  logic [4:0]           head_slot;
  logic [2:0]           head_group;
  logic [7:0]           head_hot;         // head group, one-hot
  logic [4:0]           after_slot;       // head slot + 1
  logic [4:0]           far_slot;         // head slot + 2
  logic                 head_parity;
  logic [1:0][7:0][3:0] entry_row;        // bitmap rows of the head slot and the next, by slot parity
  logic [1:0][4:0]      entry_last;       // their last quarters
  logic [1:0]           entry_open;       // their allocation
  logic [1:0][4:0]      entry_slot;
  logic [1:0]           entry_fresh;
  logic [1:0][7:0][3:0] entry_set;
  logic                 far_fresh;
  logic [7:0][3:0]      far_set;
  logic [7:0][3:0]      fresh_row;        // bitmap row of a slot being allocated
  logic [3:0]           head_present;
  logic                 head_open;
  logic [4:0]           head_last;
  logic [3:0]           head_reported;
  logic                 fire;
  logic                 at_last_group;
  logic                 moving;
  logic [3:0]           quarter_valid;
  logic [3:0]           quarter_last;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // LANE READY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_ready_pin <= 1'b0;
      lane_ready_late <= 1'b0;
    end else begin
      lane_ready_pin <= lane_ready;
      lane_ready_late <= lane_ready_pin;
    end
  end

  // HEAD COMPLETION
  // Reports of this cycle count towards the head, so that a group completed by the
  // last fill leaves one cycle after its bank write. The report compares are the
  // only logic on this path that does not start from a register of this unit.
  assign rel_head = {head_slot, head_group};
  assign head_parity = head_slot[0];
  assign head_open = entry_open[head_parity];
  assign head_last = entry_last[head_parity];

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      head_present[part] = 1'b0;
      for (int group = 0; group < 8; group++)
        head_present[part] = head_present[part] | (head_hot[group] & entry_row[head_parity][group][part]);
      head_reported[part] = 1'b0;
      for (int port = 0; port < 2; port++)
        head_reported[part] = head_reported[part] | (done_valid[part][port] & (done_tag[part][port] == rel_head));
    end
  end

  assign fire = head_open & (&(head_present | head_reported)) & lane_ready_late;

  // HEAD GROUP SHAPE
  // A bus takes a quarter while 4 * group + bus does not pass the slot's last
  // quarter, and its last transfer is the highest such group.
  assign at_last_group = (head_group == head_last[4:2]);
  assign moving = fire & at_last_group;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      quarter_valid[part] = ({head_group, part[1:0]} <= head_last);
      if (part[1:0] <= head_last[1:0])
        quarter_last[part] = at_last_group;
      else
        quarter_last[part] = (head_group + 3'd1 == head_last[4:2]);
    end
  end

  // RELEASE SELECT
  // The slot after next is kept in a register of its own, so that neither the
  // head update nor the entry reload waits for an adder behind the head.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_slot <= 5'd0;
      head_group <= 3'd0;
      head_hot <= 8'd1;
      after_slot <= 5'd1;
      far_slot <= 5'd2;
      rel_valid <= 4'd0;
      rel_last <= 4'd0;
      rel_bank <= 2'd0;
      rel_row <= 6'd0;
      released <= 1'b0;
      slot_release <= 1'b0;
      release_slot <= 5'd0;
    end else begin
      if (moving) begin
        head_slot <= after_slot;
        head_group <= 3'd0;
        head_hot <= 8'd1;
        after_slot <= far_slot;
        far_slot <= far_slot + 5'd1;
      end else if (fire) begin
        head_group <= head_group + 3'd1;
        head_hot <= {head_hot[6:0], head_hot[7]};
      end
      rel_valid <= {4{fire}} & quarter_valid;
      rel_last <= {4{fire}} & quarter_valid & quarter_last;
      rel_bank <= head_group[1:0] ^ head_slot[1:0];
      rel_row <= {head_slot, head_group[2]};
      released <= fire;
      slot_release <= moving;
      release_slot <= head_slot;
    end
  end

  // SLOT ENTRIES AT THE HEAD
  // The head slot and the slot after it keep copies of their bitmap rows and table
  // entries, by slot parity, to keep the wide selects off the release path. When the
  // head moves on, the entry of the old head slot is loaded with the slot after next.
  assign far_fresh = alloc_valid & (alloc_slot == far_slot);

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      entry_slot[entry] = (head_parity == entry[0]) ? head_slot : after_slot;
      entry_fresh[entry] = alloc_valid & (alloc_slot == entry_slot[entry]);
    end
  end

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      for (int part = 0; part < 4; part++) begin
        fresh_row[group][part] = ({group[2:0], part[1:0]} > alloc_last_quarter);
        far_set[group][part] = 1'b0;
        for (int port = 0; port < 2; port++) begin
          far_set[group][part] = far_set[group][part] | (done_valid[part][port] & (done_tag[part][port] == {far_slot, group[2:0]}));
          far_set[group][part] = far_set[group][part] | (report_valid[part][port] & (report_tag[part][port] == {far_slot, group[2:0]}));
        end
        for (int entry = 0; entry < 2; entry++) begin
          entry_set[entry][group][part] = 1'b0;
          for (int port = 0; port < 2; port++)
            entry_set[entry][group][part] = entry_set[entry][group][part] | (done_valid[part][port] & (done_tag[part][port] == {entry_slot[entry], group[2:0]}));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (!reset_n) begin
        entry_open[entry] <= 1'b0;
        entry_last[entry] <= 5'd0;
      end else if (moving && (head_parity == entry[0])) begin
        entry_open[entry] <= slot_alloc[far_slot] | far_fresh;
        entry_last[entry] <= far_fresh ? alloc_last_quarter : slot_last_quarter[far_slot];
      end else begin
        entry_open[entry] <= entry_open[entry] | entry_fresh[entry];
        if (entry_fresh[entry])
          entry_last[entry] <= alloc_last_quarter;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (moving && (head_parity == entry[0]))
        entry_row[entry] <= far_fresh ? fresh_row : bitmap[far_slot * 8 +: 8] | far_set;
      else
        entry_row[entry] <= entry_fresh[entry] ? fresh_row : entry_row[entry] | entry_set[entry];
    end
  end

  // BITMAPS
  // Allocation marks the quarters past the length as present, so a group is
  // complete once the quarters that hold elements are in. Reports reach the bitmap
  // one cycle late, which lets the duplicate check start from registers. Release
  // select uses the slot entries, which take reports at once.
  always_ff @(posedge clk) begin
    if (!reset_n)
      report_valid <= '0;
    else
      report_valid <= done_valid;
  end

  always_ff @(posedge clk) begin
    report_tag <= done_tag;
  end

  always_comb begin
    for (int group = 0; group < 256; group++) begin
      for (int part = 0; part < 4; part++) begin
        report_set[group][part] = 1'b0;
        for (int port = 0; port < 2; port++)
          report_set[group][part] = report_set[group][part] | (report_valid[part][port] & (report_tag[part][port] == group[7:0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 256; group++) begin
      for (int part = 0; part < 4; part++) begin
        if (alloc_valid && (alloc_slot == group[7:3]))
          bitmap[group][part] <= ({group[2:0], part[1:0]} > alloc_last_quarter);
        else if (report_set[group][part])
          bitmap[group][part] <= 1'b1;
      end
    end
  end

  // DUPLICATE REPORTS
  // Each report reads its own bitmap bit into a register, and the error is the OR of
  // those a cycle later, which keeps the wide OR of the bitmap off one cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      duplicate_hit <= '0;
      duplicate_pair <= 4'd0;
      err_duplicate <= 1'b0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        for (int port = 0; port < 2; port++)
          duplicate_hit[part][port] <= report_valid[part][port] & bitmap[report_tag[part][port]][part];
        duplicate_pair[part] <= (&report_valid[part]) & (report_tag[part][0] == report_tag[part][1]);
      end
      err_duplicate <= (|duplicate_hit) | (|duplicate_pair);
    end
  end

endmodule
