// Fill port buffers and arbitration of the four banks between fills and the release read.
module fill_arb #(
  parameter int WINDOW_LIMIT = 31       // largest caching window applied
) (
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
  output logic [1:0]            cache_valid,   // new buffer head inside the caching window
  output logic [1:0][7:0]       cache_tag,
  output logic [1:0][511:0]     cache_data,

  output logic                  stat_stall
);

  logic [7:0]             head_pointer;         // release head, registered at the south edge
  logic [4:0]             window;
  logic [1:0]             head_valid;
  logic [1:0][7:0]        head_tag;
  logic [1:0][3:0]        head_bank;            // one-hot
  logic [1:0][5:0]        head_row;
  logic [1:0][511:0]      head_data;
  logic [1:0]             head_near;
  logic [1:0]             head_ahead;           // head tag still inside the window
  logic [1:0]             head_new;             // first cycle at the head
  logic [1:0][3:0]        wants;
  logic [1:0]             blocked;
  logic [1:0]             grant;
  logic                   conflict;
  logic                   port1_first;          // port 1 wins the next two-port conflict

  // RELEASE HEAD AND WINDOW
  // The window is held to WINDOW_LIMIT groups. With a wider window a small store is
  // overwritten before the releases reach its entries, and the missed releases then take
  // the banks from the fills.
  always_ff @(posedge clk) begin
    head_pointer <= rel_head;
    window <= (int'(cfg_rgs_window) > WINDOW_LIMIT) ? 5'(WINDOW_LIMIT) : cfg_rgs_window;
  end

  // PORT BUFFERS
  // The head and the second beat have their own entries, and a beat moves from the
  // second entry into the head when the head leaves, so that the head's tag, bank and
  // data all come straight from flops.
  for (genvar port = 0; port < 2; port++) begin : buffer
    logic         head_held;
    logic         head_held_d;
    logic         second_held;
    logic         second_held_d;
    logic         ready_q;
    logic         push;
    logic         pop;
    logic         head_load;
    logic         second_load;
    logic         head_clk;
    logic         second_clk;
    logic [7:0]   distance;
    logic         fill_near;
    logic [7:0]   second_tag;
    logic         second_near;
    logic [511:0] second_data;
    logic [7:0]   head_tag_q;
    logic [3:0]   head_bank_q;
    logic         head_near_q;
    logic [511:0] head_data_q;

    assign fill_ready[port] = ready_q;
    assign push = fill_valid[port] & ready_q;
    assign pop = grant[port];

    // Caching window, decided as the beat comes in
    assign distance = fill_tag[port] - head_pointer;
    assign fill_near = distance < {3'b000, window};

    // OCCUPANCY
    assign head_load = (push & (~head_held | (pop & ~second_held))) | (pop & second_held);
    assign second_load = push & head_held & (~pop | second_held);
    assign head_held_d = (head_held & ~pop) | second_held | push;
    assign second_held_d = head_held & ((~pop & (second_held | push)) | (pop & second_held & push));

    // Ready is registered, so it promises room for one beat in the next cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_held <= 1'b0;
        second_held <= 1'b0;
        head_new[port] <= 1'b0;
        ready_q <= 1'b0;
      end else begin
        head_held <= head_held_d;
        second_held <= second_held_d;
        head_new[port] <= head_load;
        ready_q <= ~(head_held_d & second_held_d);
      end
    end

    // SECOND ENTRY
    vlrb_clock_gate u_second_gate (
      .clk     (clk),
      .en      (second_load),
      .rst_n   (rst_n),
      .test_en (test_mode),
      .gclk    (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_tag <= fill_tag[port];
      second_near <= fill_near;
      second_data <= fill_data[port];
    end

    // HEAD ENTRY
    vlrb_clock_gate u_head_gate (
      .clk     (clk),
      .en      (head_load),
      .rst_n   (rst_n),
      .test_en (test_mode),
      .gclk    (head_clk)
    );

    // Bank hash, bank = group[1:0] ^ slot[1:0] and row = {slot, group[2]}
    always_ff @(posedge head_clk) begin
      if (second_held) begin
        head_tag_q <= second_tag;
        head_bank_q <= 4'b0001 << (second_tag[1:0] ^ second_tag[4:3]);
        head_near_q <= second_near;
        head_data_q <= second_data;
      end else begin
        head_tag_q <= fill_tag[port];
        head_bank_q <= 4'b0001 << (fill_tag[port][1:0] ^ fill_tag[port][4:3]);
        head_near_q <= fill_near;
        head_data_q <= fill_data[port];
      end
    end

    assign head_valid[port] = head_held;
    assign head_tag[port] = head_tag_q;
    assign head_bank[port] = head_bank_q;
    assign head_row[port] = head_tag_q[7:2];
    assign head_near[port] = head_near_q;
    assign head_ahead[port] = 8'(head_tag_q - head_pointer) < {3'b000, window};
    assign head_data[port] = head_data_q;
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
  // A beat is copied into the RGS in its first cycle at the head, whether or not it wins
  // its bank. A duplicate can reach the head after its group's release lookup, so the
  // window is checked again against this cycle's head, and a copy behind it is dropped.
  // Any copy still made is written before that lookup and cleared by it.
  assign cache_valid = head_new & head_near & head_ahead;
  assign cache_tag = head_tag;
  assign cache_data = head_data;

  // FILL REPORTS AND STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 2'b00;
      done_tag <= '0;
      port1_first <= 1'b0;
      stat_stall <= 1'b0;
    end else begin
      done_valid <= grant;
      if (grant[0])
        done_tag[0] <= head_tag[0];
      if (grant[1])
        done_tag[1] <= head_tag[1];
      if (conflict & ~|(read_bank & head_bank[0]))
        port1_first <= ~port1_first;
      stat_stall <= |(head_valid & ~grant);
    end
  end

endmodule
