module bnd_line_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         place_valid,
  input  logic         place_line,
  input  logic         place_push,
  input  logic [7:0]   place_addr,
  input  logic [511:0] place_data,
  input  logic [38:0]  place_desc,
  input  logic [7:0]   free_line,
  input  logic         drop,
  output logic         room,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [7:0]   wr_addr,
  output logic [511:0] wr_data,
  output logic         wr_full,
  output logic         stage_valid,
  output logic [38:0]  stage_desc,
  output logic         push_valid,
  output logic [7:0]   push_end
);

  // The head entry drives the line write port. An entry without a line carries the descriptor of a
  // packet that stored no payload, and leaves in the cycle after it reaches the head. A line is
  // offered only once the top has released its address: the head is the oldest line not written, so
  // free_line never passes it, and its address is released when its next address differs from
  // free_line. free_line only moves on, so an offer stands until it is taken.
  logic         head_full;
  logic         head_line;
  logic         head_line_next;
  logic [7:0]   head_addr_next;
  logic         head_push;
  logic         spare_full;
  logic         spare_line;
  logic         spare_push;
  logic [7:0]   spare_addr;
  logic [38:0]  spare_desc;

  logic         discard_spare;
  logic         discard_head;
  logic         spare_kept;
  logic         head_kept;
  logic         retire;
  logic         load_head;
  logic         load_spare;
  logic         head_full_next;
  logic         spare_full_next;

  assign retire = (wr_valid & wr_ready) | (head_full & ~head_line);
  assign room = ~spare_full;

  // A frame dropped by the packer (drop, which comes only with both entries full and place_valid low)
  // leaves its entries after the last one that pushes a descriptor, the packer's staged entry
  // (place_push) included. They are discarded, and a head written in this cycle leaves as written.
  assign discard_spare = drop & ~place_push & ~spare_push;
  assign discard_head = discard_spare & ~head_push & ~retire;
  assign spare_kept = spare_full & ~discard_spare;
  assign head_kept = head_full & ~retire & ~discard_head;

  assign load_head = ~head_kept & (spare_kept | place_valid);
  assign load_spare = place_valid & head_kept;

  assign head_full_next = head_kept | load_head;
  assign spare_full_next = spare_kept ? ~retire : load_spare;
  assign head_line_next = load_head ? (spare_kept ? spare_line : place_line) : head_line & head_kept;
  assign head_addr_next = load_head ? (spare_kept ? spare_addr : place_addr) : wr_addr;

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      head_full  <= 1'b0;
      head_line  <= 1'b0;
      wr_valid   <= 1'b0;
      head_push  <= 1'b0;
      spare_full <= 1'b0;
      spare_line <= 1'b0;
      spare_push <= 1'b0;
      wr_full    <= 1'b0;
    end else begin
      head_full  <= head_full_next;
      spare_full <= spare_full_next;
      wr_full    <= head_full_next & spare_full_next;
      head_line  <= head_line_next;
      wr_valid   <= head_line_next & (head_addr_next + 8'd1 != free_line);
      if (load_head) begin
        head_push <= spare_kept ? spare_push : place_push;
      end else if (!head_kept) begin
        head_push <= 1'b0;
      end
      if (load_spare) begin
        spare_line <= place_line;
        spare_push <= place_push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_addr <= '0;
    end else begin
      wr_addr <= head_addr_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      stage_desc <= spare_kept ? spare_desc : place_desc;
    end
    if (load_spare) begin
      spare_addr <= place_addr;
      spare_desc <= place_desc;
    end
  end

  // line registers, gated by word
  for (genvar i = 0; i < 8; i++) begin : g_word
    logic        head_clk;
    logic        spare_clk;
    logic [63:0] head_word;
    logic [63:0] spare_word;

    bnd_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (load_head),
      .test_enable (test_enable),
      .gclk        (head_clk)
    );

    bnd_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (load_spare),
      .test_enable (test_enable),
      .gclk        (spare_clk)
    );

    always_ff @(posedge head_clk) begin
      head_word <= spare_kept ? spare_word : place_data[64*i +: 64];
    end

    always_ff @(posedge spare_clk) begin
      spare_word <= place_data[64*i +: 64];
    end

    assign wr_data[64*i +: 64] = head_word;
  end

  // descriptor stage and push
  assign stage_valid = head_full & head_push;
  assign push_valid = retire & head_push;
  assign push_end = wr_addr + {7'd0, head_line};

endmodule
