// Fill port buffers and arbitration of the four banks between fills and the release read.
module fill_arb (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // FILL PORTS
  input  logic [1:0]            fill_valid,
  input  logic [1:0][7:0]       fill_tag,
  input  logic [1:0][511:0]     fill_data,
  output logic [1:0]            fill_ready,

  // FILL REPORTS
  output logic [1:0]            done_valid,
  output logic [1:0][7:0]       done_tag,

  // RELEASE READ
  input  logic [3:0]            read_bank,     // one-hot, release missed the RGS
  input  logic [5:0]            read_row,
  input  logic [7:0]            rel_head,
  input  logic [4:0]            cfg_rgs_window,

  // BANKS
  output logic [3:0]            bank_ce,
  output logic [3:0]            bank_we,
  output logic [3:0][5:0]       bank_addr,
  output logic [3:0][511:0]     bank_wdata,

  // RGS WRITE
  output logic [1:0]            cache_valid,   // head written to its bank and inside the window
  output logic [1:0][7:0]       cache_tag,
  output logic [1:0][511:0]     cache_data,

  output logic                  stat_stall
);

  logic [1:0]             head_valid;
  logic [1:0][7:0]        head_tag;             // registered copy of the head entry's tag
  logic [1:0][3:0]        head_bank;            // one-hot
  logic [1:0][5:0]        head_row;
  logic [1:0][511:0]      head_data;
  logic [1:0]             head_near;
  logic [1:0][3:0]        wants;
  logic [1:0]             blocked;
  logic [1:0]             grant;
  logic                   conflict;
  logic                   port1_first;          // port 1 wins the next two-port conflict
  logic [1:0]             done_valid_q;
  logic [1:0][1:0][7:0]   stored_tag;           // port, entry
  logic [1:0][1:0][511:0] stored_data;

  // PORT BUFFERS
  for (genvar port = 0; port < 2; port++) begin : buffer
    logic       head_held;
    logic       head_held_d;
    logic       second_held;
    logic       second_held_d;
    logic       write_pointer;
    logic       read_pointer;
    logic       ready_q;
    logic       push;
    logic       pop;
    logic       head_from_fill;
    logic [7:0] head_tag_d;
    logic [7:0] head_tag_q;
    logic [3:0] head_bank_d;
    logic [3:0] head_bank_q;
    logic [3:0] fill_bank;
    logic [3:0] second_bank;
    logic [7:0] second_tag;
    logic [7:0] distance;

    assign fill_ready[port] = ready_q & rst_n;
    assign push = fill_valid[port] & fill_ready[port];
    assign pop = grant[port];

    for (genvar index = 0; index < 2; index++) begin : entry
      logic         load;
      logic         entry_clk;
      logic [7:0]   tag;
      logic [511:0] data;

      assign load = push & (write_pointer == 1'(index));

      vlrb_clock_gate u_gate (
        .clk     (clk),
        .en      (load),
        .rst_n   (rst_n),
        .test_en (test_mode),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        tag <= fill_tag[port];
        data <= fill_data[port];
      end

      assign stored_tag[port][index] = tag;
      assign stored_data[port][index] = data;
    end

    assign head_data[port] = stored_data[port][read_pointer];

    // OCCUPANCY
    // The head and second entries are tracked by their own flags rather than by entry,
    // so that the head's valid comes straight from a flop.
    assign head_held_d = (head_held & ~pop) | second_held | push;
    assign second_held_d = head_held & ((~pop & (second_held | push)) | (pop & second_held & push));

    // Ready is registered, so it promises room for one beat in the next cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_held <= 1'b0;
        second_held <= 1'b0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        ready_q <= 1'b1;
      end else begin
        head_held <= head_held_d;
        second_held <= second_held_d;
        write_pointer <= write_pointer ^ push;
        read_pointer <= read_pointer ^ pop;
        ready_q <= ~(head_held_d & second_held_d);
      end
    end

    // HEAD TAG AND BANK
    // The head's tag and one-hot bank are kept in their own flops, so that arbitration
    // does not wait for the entry select, whose pointer also drives the data mux.
    // Bank hash, bank = group[1:0] ^ slot[1:0] and row = {slot, group[2]}
    assign second_tag = stored_tag[port][~read_pointer];
    assign fill_bank = 4'b0001 << (fill_tag[port][1:0] ^ fill_tag[port][4:3]);
    assign second_bank = 4'b0001 << (second_tag[1:0] ^ second_tag[4:3]);
    assign head_from_fill = push & ~second_held & (pop | ~head_held);

    always_comb begin
      if (head_from_fill) begin
        head_tag_d = fill_tag[port];
        head_bank_d = fill_bank;
      end else if (pop) begin
        head_tag_d = second_tag;
        head_bank_d = second_bank;
      end else begin
        head_tag_d = head_tag_q;
        head_bank_d = head_bank_q;
      end
    end

    always_ff @(posedge clk) begin
      head_tag_q <= head_tag_d;
      head_bank_q <= head_bank_d;
    end

    assign head_valid[port] = head_held;
    assign head_tag[port] = head_tag_q;
    assign head_bank[port] = head_bank_q;
    assign head_row[port] = head_tag_q[7:2];

    // RGS window
    assign distance = head_tag[port] - rel_head;
    assign head_near[port] = distance < {3'b000, cfg_rgs_window};
  end

  // ARBITRATION
  assign wants[0] = head_bank[0] & {4{head_valid[0]}};
  assign wants[1] = head_bank[1] & {4{head_valid[1]}};
  assign conflict = |(wants[0] & wants[1]);
  assign blocked[0] = |(read_bank & head_bank[0]) | (conflict & port1_first);
  assign blocked[1] = |(read_bank & head_bank[1]) | (conflict & ~port1_first);
  assign grant = head_valid & ~blocked;

  // BANK PORTS
  // The write data select leaves out the release read, which only drops the write enable.
  for (genvar bank = 0; bank < 4; bank++) begin : bank_port
    logic take_port1;

    assign take_port1 = wants[1][bank] & (~wants[0][bank] | port1_first);

    assign bank_we[bank] = (grant[0] & head_bank[0][bank]) | (grant[1] & head_bank[1][bank]);
    assign bank_ce[bank] = bank_we[bank] | read_bank[bank];
    assign bank_addr[bank] = read_bank[bank] ? read_row : head_row[take_port1];
    assign bank_wdata[bank] = head_data[take_port1];
  end

  // RGS WRITE
  assign cache_valid = grant & head_near;
  assign cache_tag = head_tag;
  assign cache_data = head_data;

  // FILL REPORTS AND STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 2'b00;
      done_tag <= '0;
      port1_first <= 1'b0;
      stat_stall <= 1'b0;
    end else begin
      done_valid_q <= grant;
      if (grant[0])
        done_tag[0] <= head_tag[0];
      if (grant[1])
        done_tag[1] <= head_tag[1];
      if (conflict & ~|(read_bank & head_bank[0]))
        port1_first <= ~port1_first;
      stat_stall <= |(head_valid & ~grant);
    end
  end

  assign done_valid = done_valid_q & {2{rst_n}};

endmodule
