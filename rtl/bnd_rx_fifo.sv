module bnd_rx_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic [71:0] wr_word,
  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        rd_valid,
  output logic [71:0] rd_word
);

  localparam int AW = $clog2(DEPTH);

  logic [71:0]   store [DEPTH];
  logic [AW-1:0] wr_ptr;
  logic [AW-1:0] wr_next;
  logic [AW-1:0] wr_gray;
  logic [AW-1:0] wr_gray_seen;
  logic [AW-1:0] rd_ptr;
  logic [AW-1:0] rd_next;
  logic [AW-1:0] rd_gray;
  logic          ready;

  // write side, one word every rx cycle
  assign wr_next = wr_ptr + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr  <= wr_next;
      wr_gray <= wr_next ^ (wr_next >> 1);
    end
  end

  // There is no full flag. The read side takes a word in every core cycle in which one has crossed,
  // 1.36 times the write rate, and reads it at most four core cycles after its write, so at most
  // four words are ever held and the pointers need no wrap bit.
  always_ff @(posedge wr_clk) begin
    store[wr_ptr] <= wr_word;
  end

  // read side
  bnd_sync #(
    .WIDTH (AW)
  ) u_gray_sync (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   (wr_gray),
    .q   (wr_gray_seen)
  );

  assign ready = rd_gray != wr_gray_seen;
  assign rd_next = rd_ptr + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_ptr   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= ready;
      if (ready) begin
        rd_ptr  <= rd_next;
        rd_gray <= rd_next ^ (rd_next >> 1);
      end
    end
  end

  // a word is taken only once its pointer has crossed
  always_ff @(posedge rd_clk) begin
    if (ready) begin
      rd_word <= store[rd_ptr];
    end
  end

endmodule
