module bnd_channel #(
  parameter int DESC_DEPTH = 32
) (
  input  logic         rx_fclk,
  input  logic         rx_rst_n,
  input  logic [63:0]  rx_data,
  input  logic [7:0]   rx_ctrl,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   chan_id,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [7:0]   wr_addr,
  output logic [511:0] wr_data,
  output logic         wr_full,
  output logic         desc_valid,
  input  logic         desc_credit,
  output logic [15:0]  desc_tag,
  output logic [7:0]   desc_line,
  output logic [13:0]  desc_len,
  output logic         desc_err,
  output logic         desc_down,
  input  logic [7:0]   free_ptr,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_done,
  input  logic [3:0]   ring_in_node,
  input  logic [3:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_done,
  output logic [3:0]   ring_out_node,
  output logic [3:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int CW = $clog2(DESC_DEPTH + 1);

  logic          rx_clk;
  logic          rx_released;
  logic          rx_rst;
  logic          core_rst;
  logic          chan_rst;
  logic          chan_rst_early;
  logic          ring_rst;

  logic [71:0]   rx_word;
  logic          word_valid;
  logic [71:0]   word;

  logic          start_valid;
  logic [15:0]   start_tag;
  logic          pay_valid;
  logic [63:0]   pay_data;
  logic          end_valid;
  logic          end_err;
  logic [13:0]   end_len;

  logic [7:0]    free_line;
  logic          place_valid;
  logic          place_line;
  logic          place_push;
  logic [7:0]    place_addr;
  logic [511:0]  place_data;
  logic [15:0]   place_tag;
  logic [7:0]    place_first;
  logic [13:0]   place_len;
  logic          place_err;
  logic          writer_room;
  logic          stage_valid;
  logic [38:0]   stage_desc;
  logic          push_valid;
  logic [7:0]    push_end;
  logic [7:0]    write_end;
  logic          drop_start;
  logic          drop_line;
  logic [CW-1:0] held;
  logic          delivered;

  logic          reg_req;
  logic          reg_write;
  logic [3:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic [31:0]   reg_rdata;

  // rx clock root
  bnd_clock_mux u_rx_clock_mux (
    .clk_func  (rx_fclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clk)
  );

  // resets
  bnd_reset_sync u_rx_reset (
    .clk        (rx_clk),
    .arst_n     (rx_rst_n & core_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (rx_released),
    .rst        (rx_rst)
  );

  bnd_reset_sync u_core_reset (
    .clk        (core_clk),
    .arst_n     (core_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (),
    .rst        (core_rst)
  );

  // the core side leaves reset only after the rx side has, so a stopped rx clock holds it there
  bnd_reset_sync u_chan_reset (
    .clk        (core_clk),
    .arst_n     (rx_released & core_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (),
    .rst_early  (chan_rst_early),
    .rst        (chan_rst)
  );

  bnd_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .arst_n     (ring_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (),
    .rst        (ring_rst)
  );

  // capture and crossing
  bnd_rx_capture u_capture (
    .clk     (rx_clk),
    .rx_data (rx_data),
    .rx_ctrl (rx_ctrl),
    .word    (rx_word)
  );

  bnd_rx_fifo u_rx_fifo (
    .wr_clk   (rx_clk),
    .wr_rst   (rx_rst),
    .wr_word  (rx_word),
    .rd_clk   (core_clk),
    .rd_rst   (chan_rst),
    .rd_valid (word_valid),
    .rd_word  (word)
  );

  // parse
  bnd_parser u_parser (
    .clk         (core_clk),
    .rst         (chan_rst),
    .word_valid  (word_valid),
    .word        (word),
    .start_valid (start_valid),
    .start_tag   (start_tag),
    .pay_valid   (pay_valid),
    .pay_data    (pay_data),
    .end_valid   (end_valid),
    .end_err     (end_err),
    .end_len     (end_len)
  );

  // line release from the top
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      free_line <= '0;
    end else begin
      free_line <= free_ptr;
    end
  end

  // pack
  bnd_packer #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_packer (
    .clk         (core_clk),
    .rst         (chan_rst),
    .core_rst    (core_rst),
    .test_enable (scan_en),
    .start_valid (start_valid),
    .start_tag   (start_tag),
    .pay_valid   (pay_valid),
    .pay_data    (pay_data),
    .end_valid   (end_valid),
    .end_err     (end_err),
    .end_len     (end_len),
    .held        (held),
    .delivered   (delivered),
    .writer_room (writer_room),
    .line_written (wr_valid & wr_ready),
    .push_valid  (push_valid),
    .push_end    (push_end),
    .place_valid (place_valid),
    .place_line  (place_line),
    .place_push  (place_push),
    .place_addr  (place_addr),
    .place_data  (place_data),
    .place_tag   (place_tag),
    .place_first (place_first),
    .place_len   (place_len),
    .place_err   (place_err),
    .write_end   (write_end),
    .drop_start  (drop_start),
    .drop_line   (drop_line)
  );

  // line write
  bnd_line_writer u_writer (
    .clk         (core_clk),
    .rst         (chan_rst),
    .test_enable (scan_en),
    .place_valid (place_valid),
    .place_line  (place_line),
    .place_push  (place_push),
    .place_addr  (place_addr),
    .place_data  (place_data),
    .place_desc  ({place_tag, place_first, place_len, place_err}),
    .free_line   (free_line),
    .drop        (drop_line),
    .room        (writer_room),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_full     (wr_full),
    .stage_valid (stage_valid),
    .stage_desc  (stage_desc),
    .push_valid  (push_valid),
    .push_end    (push_end)
  );

  // descriptors
  bnd_desc_fifo #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_desc_fifo (
    .clk         (core_clk),
    .rst         (core_rst),
    .stage_valid (stage_valid),
    .stage_desc  (stage_desc),
    .push_valid  (push_valid),
    .desc_credit (desc_credit),
    .desc_valid  (desc_valid),
    .desc_tag    (desc_tag),
    .desc_line   (desc_line),
    .desc_len    (desc_len),
    .desc_err    (desc_err),
    .held        (held),
    .delivered   (delivered)
  );

  // Rises only once the core side is in reset, from rst after the synchronizer's plain stages, with the FIFO empty
  // and no push in the writer's last cycle, so that no descriptor is delivered after it has risen. Falls with the
  // first plain stage, one cycle before the core side leaves reset, so that the merge sees the channel up before the
  // parser can take a word. It samples that stage as rst does, as a second stage behind it.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      desc_down <= 1'b1;
    end else begin
      desc_down <= chan_rst & chan_rst_early & (desc_down | ((held == '0) & ~push_valid));
    end
  end

  // registers
  bnd_ring_node u_ring_node (
    .ring_clk  (ring_clk),
    .ring_rst  (ring_rst),
    .node_id   ({1'b0, chan_id}),
    .in_valid  (ring_in_valid),
    .in_write  (ring_in_write),
    .in_done   (ring_in_done),
    .in_node   (ring_in_node),
    .in_addr   (ring_in_addr),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_write (ring_out_write),
    .out_done  (ring_out_done),
    .out_node  (ring_out_node),
    .out_addr  (ring_out_addr),
    .out_data  (ring_out_data),
    .reg_clk   (core_clk),
    .reg_rst   (core_rst),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  bnd_channel_regs #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_regs (
    .clk        (core_clk),
    .rst        (core_rst),
    .desc_valid (desc_valid),
    .desc_err   (desc_err),
    .drop_start (drop_start),
    .drop_line  (drop_line),
    .write_end  (write_end),
    .free_line  (free_line),
    .held       (held),
    .reg_addr   (reg_addr),
    .reg_rdata  (reg_rdata)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
