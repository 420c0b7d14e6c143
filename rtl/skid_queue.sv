// Skid queue of one response link, 128 beats in two SRAM banks.
module skid_queue (
  input  logic         clk,
  input  logic         rst_n,

  // WRITE SIDE
  input  logic         write_claim,   // write the input register at write_pointer
  input  logic         write_keep,    // that beat is kept and the pointer moves
  input  logic [9:0]   write_tag,
  input  logic [511:0] write_data,

  // READ SIDE
  input  logic         read_allow,    // the output stage has room for one more read
  output logic         empty,
  output logic         read_issue,
  output logic         read_landing,  // read data is on the macro outputs this cycle
  output logic [9:0]   read_tag,
  output logic [511:0] read_data
);

  logic [6:0]        write_pointer;
  logic [6:0]        read_pointer;
  logic              skipped;            // entry read_pointer + 1 was already read
  logic [7:0]        count;
  logic [7:0]        count_next;
  logic              collision;
  logic [6:0]        read_entry;
  logic              read_bank_landing;
  logic [1:0]        bank_ce;
  logic [1:0]        bank_we;
  logic [1:0][5:0]   bank_addr;
  logic [1:0][511:0] bank_rdata;
  logic [1:0][20:0]  bank_rtag;

  // READ SELECT
  // A claimed write takes its bank whether or not the beat is kept. The read then
  // takes the next entry from the other bank, or waits if that entry was already
  // taken. A claim never meets a full queue, because the partner held a credit.
  assign collision = write_claim & (write_pointer[0] == read_pointer[0]);
  assign read_entry = (collision & ~skipped) ? read_pointer + 7'd1 : read_pointer;
  assign read_issue = read_allow & ~empty & ~(collision & skipped);

  // POINTERS
  assign count_next = count + {7'd0, write_keep} - {7'd0, read_issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      skipped <= 1'b0;
      count <= 8'd0;
      empty <= 1'b1;
      read_landing <= 1'b0;
      read_bank_landing <= 1'b0;
    end else begin
      if (write_keep)
        write_pointer <= write_pointer + 7'd1;

      if (read_issue) begin
        if (skipped) begin
          read_pointer <= read_pointer + 7'd2;
          skipped <= 1'b0;
        end else if (collision) begin
          skipped <= 1'b1;
        end else begin
          read_pointer <= read_pointer + 7'd1;
        end
      end

      count <= count_next;
      empty <= (count_next == 8'd0);
      read_landing <= read_issue;
      read_bank_landing <= read_entry[0];
    end
  end

  // BANKS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_we[bank] = write_claim & (write_pointer[0] == bank[0]);
    assign bank_ce[bank] = bank_we[bank] | (read_issue & (read_entry[0] == bank[0]));
    assign bank_addr[bank] = bank_we[bank] ? write_pointer[6:1] : read_entry[6:1];

    vlrb_sram_64x256 u_data_lo (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (write_data[255:0]),
      .rdata (bank_rdata[bank][255:0])
    );

    vlrb_sram_64x256 u_data_hi (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (write_data[511:256]),
      .rdata (bank_rdata[bank][511:256])
    );

    vlrb_sram_64x21 u_tag (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata ({11'd0, write_tag}),
      .rdata (bank_rtag[bank])
    );
  end

  // READ DATA
  assign read_data = bank_rdata[read_bank_landing];
  assign read_tag = bank_rtag[read_bank_landing][9:0];

endmodule
