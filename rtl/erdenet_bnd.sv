module erdenet_bnd (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         rx_fclk0,
  input  logic         rx_fclk1,
  input  logic         rx_fclk2,
  input  logic         rx_fclk3,
  input  logic         rx_fclk4,
  input  logic         rx_fclk5,
  input  logic         rx_fclk6,
  input  logic         rx_fclk7,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic         rx_rst_n4,
  input  logic         rx_rst_n5,
  input  logic         rx_rst_n6,
  input  logic         rx_rst_n7,
  input  logic [63:0]  rx_data0,
  input  logic [63:0]  rx_data1,
  input  logic [63:0]  rx_data2,
  input  logic [63:0]  rx_data3,
  input  logic [63:0]  rx_data4,
  input  logic [63:0]  rx_data5,
  input  logic [63:0]  rx_data6,
  input  logic [63:0]  rx_data7,
  input  logic [7:0]   rx_ctrl0,
  input  logic [7:0]   rx_ctrl1,
  input  logic [7:0]   rx_ctrl2,
  input  logic [7:0]   rx_ctrl3,
  input  logic [7:0]   rx_ctrl4,
  input  logic [7:0]   rx_ctrl5,
  input  logic [7:0]   rx_ctrl6,
  input  logic [7:0]   rx_ctrl7,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic [15:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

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
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  localparam int SLICES = 8;

  logic                    core_clock;
  logic                    ring_clock;
  logic                    core_rst;
  logic                    ring_rst;

  logic [7:0]              wr_valid;
  logic [7:0]              wr_ready;
  logic [7:0][7:0]         wr_addr;
  logic [7:0][511:0]       wr_data;
  logic [7:0]              wr_full;
  logic [7:0]              desc_valid;
  logic [7:0]              desc_credit;
  logic [7:0][15:0]        desc_tag;
  logic [7:0][7:0]         desc_line;
  logic [7:0][13:0]        desc_len;
  logic [7:0]              desc_err;
  logic [7:0]              desc_down;
  logic [7:0][7:0]         free_ptr;

  logic [8:0]              link_valid;
  logic [8:0]              link_write;
  logic [8:0]              link_done;
  logic [8:0][3:0]         link_node;
  logic [8:0][3:0]         link_addr;
  logic [8:0][31:0]        link_data;

  logic                    reg_req;
  logic                    reg_write;
  logic [3:0]              reg_addr;
  logic [31:0]             reg_wdata;
  logic [31:0]             reg_rdata;
  logic [15:0]             timeout_next;

  logic [7:0]              head_valid;
  logic [7:0][15:0]        head_tag;
  logic [7:0][7:0]         head_line;
  logic [7:0][7:0]         head_beats_m1;
  logic [7:0]              head_single;
  logic [7:0][5:0]         head_bytes;
  logic [7:0]              head_err;
  logic [7:0]              arrived;
  logic [7:0]              pop;
  logic [7:0]              discard;
  logic [7:0]              down_seen;
  logic [7:0]              down;

  logic                    can_issue;
  logic                    match;
  logic                    fire;
  logic [7:0]              fire_channel;
  logic [15:0]             fire_tag;
  logic [7:0]              fire_line;
  logic [7:0]              fire_beats_m1;
  logic                    fire_single;
  logic [5:0]              fire_bytes;
  logic [7:0]              valid_head;
  logic [7:0]              oldest;
  logic                    oldest_any;
  logic                    oldest_valid;
  logic [15:0]             expected;
  logic                    expected_set;
  logic                    expected_changed;
  logic                    heads_changed;
  logic                    event_sent;
  logic                    event_skip;
  logic [7:0]              event_late;
  logic [7:0]              event_error;

  logic [7:0]              read_line;
  logic [7:0]              read_hit;
  logic [7:0]              packet_hit;
  logic [15:0]             beat_tag;
  logic                    beat_last;
  logic [5:0]              beat_bytes;
  logic [63:0]             beat_keep;
  logic                    consumed;

  logic [7:0][511:0]       read_data;
  logic [7:0][SLICES-1:0]  read_data_valid;
  logic [511:0]            tree_data;
  logic                    tree_valid;

  // clock roots, scan_clk in shift
  bnd_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  bnd_clock_mux u_ring_clock_mux (
    .clk_func  (ring_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ring_clock)
  );

  // resets
  bnd_reset_sync u_core_reset (
    .clk        (core_clock),
    .arst_n     (core_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (),
    .rst        (core_rst)
  );

  bnd_reset_sync u_ring_reset (
    .clk        (ring_clock),
    .arst_n     (ring_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (),
    .rst        (ring_rst)
  );

  // register node of the top, first on the ring
  bnd_ring_node u_ring_node (
    .ring_clk  (ring_clock),
    .ring_rst  (ring_rst),
    .node_id   (4'd8),
    .in_valid  (ring_in_valid),
    .in_write  (ring_in_write),
    .in_done   (ring_in_done),
    .in_node   (ring_in_node),
    .in_addr   (ring_in_addr),
    .in_data   (ring_in_data),
    .out_valid (link_valid[0]),
    .out_write (link_write[0]),
    .out_done  (link_done[0]),
    .out_node  (link_node[0]),
    .out_addr  (link_addr[0]),
    .out_data  (link_data[0]),
    .reg_clk   (core_clock),
    .reg_rst   (core_rst),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  bnd_top_regs u_regs (
    .clk          (core_clock),
    .rst          (core_rst),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .event_sent   (event_sent),
    .event_skip   (event_skip),
    .event_late   (event_late),
    .event_error  (event_error),
    .expected     (expected),
    .expected_set (expected_set),
    .timeout_next (timeout_next)
  );

  // channel partitions, the ring continues through them in order
  bnd_channel u_chan0 (
    .rx_fclk        (rx_fclk0),
    .rx_rst_n       (rx_rst_n0),
    .rx_data        (rx_data0),
    .rx_ctrl        (rx_ctrl0),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .chan_id        (3'd0),
    .wr_valid       (wr_valid[0]),
    .wr_ready       (wr_ready[0]),
    .wr_addr        (wr_addr[0]),
    .wr_data        (wr_data[0]),
    .wr_full        (wr_full[0]),
    .desc_valid     (desc_valid[0]),
    .desc_credit    (desc_credit[0]),
    .desc_tag       (desc_tag[0]),
    .desc_line      (desc_line[0]),
    .desc_len       (desc_len[0]),
    .desc_err       (desc_err[0]),
    .desc_down      (desc_down[0]),
    .free_ptr       (free_ptr[0]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (link_valid[0]),
    .ring_in_write  (link_write[0]),
    .ring_in_done   (link_done[0]),
    .ring_in_node   (link_node[0]),
    .ring_in_addr   (link_addr[0]),
    .ring_in_data   (link_data[0]),
    .ring_out_valid (link_valid[1]),
    .ring_out_write (link_write[1]),
    .ring_out_done  (link_done[1]),
    .ring_out_node  (link_node[1]),
    .ring_out_addr  (link_addr[1]),
    .ring_out_data  (link_data[1]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  bnd_channel u_chan1 (
    .rx_fclk        (rx_fclk1),
    .rx_rst_n       (rx_rst_n1),
    .rx_data        (rx_data1),
    .rx_ctrl        (rx_ctrl1),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .chan_id        (3'd1),
    .wr_valid       (wr_valid[1]),
    .wr_ready       (wr_ready[1]),
    .wr_addr        (wr_addr[1]),
    .wr_data        (wr_data[1]),
    .wr_full        (wr_full[1]),
    .desc_valid     (desc_valid[1]),
    .desc_credit    (desc_credit[1]),
    .desc_tag       (desc_tag[1]),
    .desc_line      (desc_line[1]),
    .desc_len       (desc_len[1]),
    .desc_err       (desc_err[1]),
    .desc_down      (desc_down[1]),
    .free_ptr       (free_ptr[1]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (link_valid[1]),
    .ring_in_write  (link_write[1]),
    .ring_in_done   (link_done[1]),
    .ring_in_node   (link_node[1]),
    .ring_in_addr   (link_addr[1]),
    .ring_in_data   (link_data[1]),
    .ring_out_valid (link_valid[2]),
    .ring_out_write (link_write[2]),
    .ring_out_done  (link_done[2]),
    .ring_out_node  (link_node[2]),
    .ring_out_addr  (link_addr[2]),
    .ring_out_data  (link_data[2]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  bnd_channel u_chan2 (
    .rx_fclk        (rx_fclk2),
    .rx_rst_n       (rx_rst_n2),
    .rx_data        (rx_data2),
    .rx_ctrl        (rx_ctrl2),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .chan_id        (3'd2),
    .wr_valid       (wr_valid[2]),
    .wr_ready       (wr_ready[2]),
    .wr_addr        (wr_addr[2]),
    .wr_data        (wr_data[2]),
    .wr_full        (wr_full[2]),
    .desc_valid     (desc_valid[2]),
    .desc_credit    (desc_credit[2]),
    .desc_tag       (desc_tag[2]),
    .desc_line      (desc_line[2]),
    .desc_len       (desc_len[2]),
    .desc_err       (desc_err[2]),
    .desc_down      (desc_down[2]),
    .free_ptr       (free_ptr[2]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (link_valid[2]),
    .ring_in_write  (link_write[2]),
    .ring_in_done   (link_done[2]),
    .ring_in_node   (link_node[2]),
    .ring_in_addr   (link_addr[2]),
    .ring_in_data   (link_data[2]),
    .ring_out_valid (link_valid[3]),
    .ring_out_write (link_write[3]),
    .ring_out_done  (link_done[3]),
    .ring_out_node  (link_node[3]),
    .ring_out_addr  (link_addr[3]),
    .ring_out_data  (link_data[3]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  bnd_channel u_chan3 (
    .rx_fclk        (rx_fclk3),
    .rx_rst_n       (rx_rst_n3),
    .rx_data        (rx_data3),
    .rx_ctrl        (rx_ctrl3),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .chan_id        (3'd3),
    .wr_valid       (wr_valid[3]),
    .wr_ready       (wr_ready[3]),
    .wr_addr        (wr_addr[3]),
    .wr_data        (wr_data[3]),
    .wr_full        (wr_full[3]),
    .desc_valid     (desc_valid[3]),
    .desc_credit    (desc_credit[3]),
    .desc_tag       (desc_tag[3]),
    .desc_line      (desc_line[3]),
    .desc_len       (desc_len[3]),
    .desc_err       (desc_err[3]),
    .desc_down      (desc_down[3]),
    .free_ptr       (free_ptr[3]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (link_valid[3]),
    .ring_in_write  (link_write[3]),
    .ring_in_done   (link_done[3]),
    .ring_in_node   (link_node[3]),
    .ring_in_addr   (link_addr[3]),
    .ring_in_data   (link_data[3]),
    .ring_out_valid (link_valid[4]),
    .ring_out_write (link_write[4]),
    .ring_out_done  (link_done[4]),
    .ring_out_node  (link_node[4]),
    .ring_out_addr  (link_addr[4]),
    .ring_out_data  (link_data[4]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  bnd_channel u_chan4 (
    .rx_fclk        (rx_fclk4),
    .rx_rst_n       (rx_rst_n4),
    .rx_data        (rx_data4),
    .rx_ctrl        (rx_ctrl4),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .chan_id        (3'd4),
    .wr_valid       (wr_valid[4]),
    .wr_ready       (wr_ready[4]),
    .wr_addr        (wr_addr[4]),
    .wr_data        (wr_data[4]),
    .wr_full        (wr_full[4]),
    .desc_valid     (desc_valid[4]),
    .desc_credit    (desc_credit[4]),
    .desc_tag       (desc_tag[4]),
    .desc_line      (desc_line[4]),
    .desc_len       (desc_len[4]),
    .desc_err       (desc_err[4]),
    .desc_down      (desc_down[4]),
    .free_ptr       (free_ptr[4]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (link_valid[4]),
    .ring_in_write  (link_write[4]),
    .ring_in_done   (link_done[4]),
    .ring_in_node   (link_node[4]),
    .ring_in_addr   (link_addr[4]),
    .ring_in_data   (link_data[4]),
    .ring_out_valid (link_valid[5]),
    .ring_out_write (link_write[5]),
    .ring_out_done  (link_done[5]),
    .ring_out_node  (link_node[5]),
    .ring_out_addr  (link_addr[5]),
    .ring_out_data  (link_data[5]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  bnd_channel u_chan5 (
    .rx_fclk        (rx_fclk5),
    .rx_rst_n       (rx_rst_n5),
    .rx_data        (rx_data5),
    .rx_ctrl        (rx_ctrl5),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .chan_id        (3'd5),
    .wr_valid       (wr_valid[5]),
    .wr_ready       (wr_ready[5]),
    .wr_addr        (wr_addr[5]),
    .wr_data        (wr_data[5]),
    .wr_full        (wr_full[5]),
    .desc_valid     (desc_valid[5]),
    .desc_credit    (desc_credit[5]),
    .desc_tag       (desc_tag[5]),
    .desc_line      (desc_line[5]),
    .desc_len       (desc_len[5]),
    .desc_err       (desc_err[5]),
    .desc_down      (desc_down[5]),
    .free_ptr       (free_ptr[5]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (link_valid[5]),
    .ring_in_write  (link_write[5]),
    .ring_in_done   (link_done[5]),
    .ring_in_node   (link_node[5]),
    .ring_in_addr   (link_addr[5]),
    .ring_in_data   (link_data[5]),
    .ring_out_valid (link_valid[6]),
    .ring_out_write (link_write[6]),
    .ring_out_done  (link_done[6]),
    .ring_out_node  (link_node[6]),
    .ring_out_addr  (link_addr[6]),
    .ring_out_data  (link_data[6]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  bnd_channel u_chan6 (
    .rx_fclk        (rx_fclk6),
    .rx_rst_n       (rx_rst_n6),
    .rx_data        (rx_data6),
    .rx_ctrl        (rx_ctrl6),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .chan_id        (3'd6),
    .wr_valid       (wr_valid[6]),
    .wr_ready       (wr_ready[6]),
    .wr_addr        (wr_addr[6]),
    .wr_data        (wr_data[6]),
    .wr_full        (wr_full[6]),
    .desc_valid     (desc_valid[6]),
    .desc_credit    (desc_credit[6]),
    .desc_tag       (desc_tag[6]),
    .desc_line      (desc_line[6]),
    .desc_len       (desc_len[6]),
    .desc_err       (desc_err[6]),
    .desc_down      (desc_down[6]),
    .free_ptr       (free_ptr[6]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (link_valid[6]),
    .ring_in_write  (link_write[6]),
    .ring_in_done   (link_done[6]),
    .ring_in_node   (link_node[6]),
    .ring_in_addr   (link_addr[6]),
    .ring_in_data   (link_data[6]),
    .ring_out_valid (link_valid[7]),
    .ring_out_write (link_write[7]),
    .ring_out_done  (link_done[7]),
    .ring_out_node  (link_node[7]),
    .ring_out_addr  (link_addr[7]),
    .ring_out_data  (link_data[7]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  bnd_channel u_chan7 (
    .rx_fclk        (rx_fclk7),
    .rx_rst_n       (rx_rst_n7),
    .rx_data        (rx_data7),
    .rx_ctrl        (rx_ctrl7),
    .core_clk       (core_clock),
    .core_rst_n     (core_rst_n),
    .chan_id        (3'd7),
    .wr_valid       (wr_valid[7]),
    .wr_ready       (wr_ready[7]),
    .wr_addr        (wr_addr[7]),
    .wr_data        (wr_data[7]),
    .wr_full        (wr_full[7]),
    .desc_valid     (desc_valid[7]),
    .desc_credit    (desc_credit[7]),
    .desc_tag       (desc_tag[7]),
    .desc_line      (desc_line[7]),
    .desc_len       (desc_len[7]),
    .desc_err       (desc_err[7]),
    .desc_down      (desc_down[7]),
    .free_ptr       (free_ptr[7]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (link_valid[7]),
    .ring_in_write  (link_write[7]),
    .ring_in_done   (link_done[7]),
    .ring_in_node   (link_node[7]),
    .ring_in_addr   (link_addr[7]),
    .ring_in_data   (link_data[7]),
    .ring_out_valid (link_valid[8]),
    .ring_out_write (link_write[8]),
    .ring_out_done  (link_done[8]),
    .ring_out_node  (link_node[8]),
    .ring_out_addr  (link_addr[8]),
    .ring_out_data  (link_data[8]),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  assign ring_out_valid = link_valid[8];
  assign ring_out_write = link_write[8];
  assign ring_out_done = link_done[8];
  assign ring_out_node = link_node[8];
  assign ring_out_addr = link_addr[8];
  assign ring_out_data = link_data[8];

  // the flow stitches the top's own chains
  assign scan_out[35:32] = 4'd0;

  // head queues and line release
  for (genvar c = 0; c < 8; c++) begin : g_head
    bnd_head_queue u_queue (
      .clk           (core_clock),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .desc_valid    (desc_valid[c]),
      .desc_tag      (desc_tag[c]),
      .desc_line     (desc_line[c]),
      .desc_len      (desc_len[c]),
      .desc_err      (desc_err[c]),
      .desc_credit   (desc_credit[c]),
      .pop           (pop[c]),
      .head_valid    (head_valid[c]),
      .head_tag      (head_tag[c]),
      .head_line     (head_line[c]),
      .head_beats_m1 (head_beats_m1[c]),
      .head_single   (head_single[c]),
      .head_bytes    (head_bytes[c]),
      .head_err      (head_err[c]),
      .arrived       (arrived[c])
    );

    bnd_release u_release (
      .clk           (core_clock),
      .rst           (core_rst),
      .pop           (pop[c]),
      .discard       (discard[c]),
      .head_line     (head_line[c]),
      .head_beats_m1 (head_beats_m1[c]),
      .read_hit      (read_hit[c]),
      .packet_hit    (packet_hit[c]),
      .read_line     (read_line),
      .free_ptr      (free_ptr[c])
    );
  end

  // a channel is down once it reports so and has no descriptor at the top or on the way
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      down_seen <= '0;
    end else begin
      down_seen <= desc_down;
    end
  end

  assign down = down_seen & ~desc_valid & ~head_valid;

  // merge
  bnd_merge u_merge (
    .clk              (core_clock),
    .rst              (core_rst),
    .head_valid       (head_valid),
    .head_tag         (head_tag),
    .head_line        (head_line),
    .head_beats_m1    (head_beats_m1),
    .head_single      (head_single),
    .head_bytes       (head_bytes),
    .head_err         (head_err),
    .down             (down),
    .pop              (pop),
    .discard          (discard),
    .can_issue        (can_issue),
    .match            (match),
    .fire             (fire),
    .fire_channel     (fire_channel),
    .fire_tag         (fire_tag),
    .fire_line        (fire_line),
    .fire_beats_m1    (fire_beats_m1),
    .fire_single      (fire_single),
    .fire_bytes       (fire_bytes),
    .valid            (valid_head),
    .oldest           (oldest),
    .oldest_any       (oldest_any),
    .oldest_valid     (oldest_valid),
    .timeout_next     (timeout_next),
    .expected         (expected),
    .expected_set     (expected_set),
    .expected_changed (expected_changed),
    .event_sent       (event_sent),
    .event_skip       (event_skip),
    .event_late       (event_late),
    .event_error      (event_error)
  );

  // oldest head, valid only while heads and expected tag stay as they were
  assign heads_changed = (|desc_credit) | (|arrived) | expected_changed;

  bnd_oldest_tree u_oldest (
    .clk          (core_clock),
    .rst          (core_rst),
    .head_valid   (valid_head),
    .head_tag     (head_tag),
    .expected     (expected),
    .expected_set (expected_set),
    .changed      (heads_changed),
    .oldest       (oldest),
    .oldest_any   (oldest_any),
    .result_valid (oldest_valid)
  );

  // read sequencer
  bnd_read_sequencer u_sequencer (
    .clk           (core_clock),
    .rst           (core_rst),
    .match         (match),
    .fire          (fire),
    .fire_channel  (fire_channel),
    .fire_tag      (fire_tag),
    .fire_line     (fire_line),
    .fire_beats_m1 (fire_beats_m1),
    .fire_single   (fire_single),
    .fire_bytes    (fire_bytes),
    .can_issue     (can_issue),
    .wr_full       (wr_full),
    .consumed      (consumed),
    .read_line     (read_line),
    .read_hit      (read_hit),
    .packet_hit    (packet_hit),
    .beat_tag      (beat_tag),
    .beat_last     (beat_last),
    .beat_bytes    (beat_bytes)
  );

  // line buffers, two macros per channel
  bnd_line_buffer #(
    .COPIES (SLICES)
  ) u_buf0 (
    .clk             (core_clock),
    .rst             (core_rst),
    .read            (read_hit[0]),
    .read_line       (read_line),
    .wr_valid        (wr_valid[0]),
    .wr_addr         (wr_addr[0]),
    .wr_data         (wr_data[0]),
    .wr_ready        (wr_ready[0]),
    .read_data       (read_data[0]),
    .read_data_valid (read_data_valid[0])
  );

  bnd_line_buffer #(
    .COPIES (SLICES)
  ) u_buf1 (
    .clk             (core_clock),
    .rst             (core_rst),
    .read            (read_hit[1]),
    .read_line       (read_line),
    .wr_valid        (wr_valid[1]),
    .wr_addr         (wr_addr[1]),
    .wr_data         (wr_data[1]),
    .wr_ready        (wr_ready[1]),
    .read_data       (read_data[1]),
    .read_data_valid (read_data_valid[1])
  );

  bnd_line_buffer #(
    .COPIES (SLICES)
  ) u_buf2 (
    .clk             (core_clock),
    .rst             (core_rst),
    .read            (read_hit[2]),
    .read_line       (read_line),
    .wr_valid        (wr_valid[2]),
    .wr_addr         (wr_addr[2]),
    .wr_data         (wr_data[2]),
    .wr_ready        (wr_ready[2]),
    .read_data       (read_data[2]),
    .read_data_valid (read_data_valid[2])
  );

  bnd_line_buffer #(
    .COPIES (SLICES)
  ) u_buf3 (
    .clk             (core_clock),
    .rst             (core_rst),
    .read            (read_hit[3]),
    .read_line       (read_line),
    .wr_valid        (wr_valid[3]),
    .wr_addr         (wr_addr[3]),
    .wr_data         (wr_data[3]),
    .wr_ready        (wr_ready[3]),
    .read_data       (read_data[3]),
    .read_data_valid (read_data_valid[3])
  );

  bnd_line_buffer #(
    .COPIES (SLICES)
  ) u_buf4 (
    .clk             (core_clock),
    .rst             (core_rst),
    .read            (read_hit[4]),
    .read_line       (read_line),
    .wr_valid        (wr_valid[4]),
    .wr_addr         (wr_addr[4]),
    .wr_data         (wr_data[4]),
    .wr_ready        (wr_ready[4]),
    .read_data       (read_data[4]),
    .read_data_valid (read_data_valid[4])
  );

  bnd_line_buffer #(
    .COPIES (SLICES)
  ) u_buf5 (
    .clk             (core_clock),
    .rst             (core_rst),
    .read            (read_hit[5]),
    .read_line       (read_line),
    .wr_valid        (wr_valid[5]),
    .wr_addr         (wr_addr[5]),
    .wr_data         (wr_data[5]),
    .wr_ready        (wr_ready[5]),
    .read_data       (read_data[5]),
    .read_data_valid (read_data_valid[5])
  );

  bnd_line_buffer #(
    .COPIES (SLICES)
  ) u_buf6 (
    .clk             (core_clock),
    .rst             (core_rst),
    .read            (read_hit[6]),
    .read_line       (read_line),
    .wr_valid        (wr_valid[6]),
    .wr_addr         (wr_addr[6]),
    .wr_data         (wr_data[6]),
    .wr_ready        (wr_ready[6]),
    .read_data       (read_data[6]),
    .read_data_valid (read_data_valid[6])
  );

  bnd_line_buffer #(
    .COPIES (SLICES)
  ) u_buf7 (
    .clk             (core_clock),
    .rst             (core_rst),
    .read            (read_hit[7]),
    .read_line       (read_line),
    .wr_valid        (wr_valid[7]),
    .wr_addr         (wr_addr[7]),
    .wr_data         (wr_data[7]),
    .wr_ready        (wr_ready[7]),
    .read_data       (read_data[7]),
    .read_data_valid (read_data_valid[7])
  );

  // read tree
  bnd_read_tree #(
    .SLICES (SLICES)
  ) u_read_tree (
    .clk             (core_clock),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .read_data       (read_data),
    .read_data_valid (read_data_valid),
    .beat_data       (tree_data),
    .beat_valid      (tree_valid)
  );

  // keep of the last beat
  for (genvar i = 0; i < 64; i++) begin : g_keep
    assign beat_keep[i] = ~beat_last | (7'(i) < {beat_bytes == 6'd0, beat_bytes});
  end

  // egress
  bnd_egress_fifo u_egress (
    .clk           (core_clock),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .in_valid      (tree_valid),
    .in_data       (tree_data),
    .in_keep       (beat_keep),
    .in_tag        (beat_tag),
    .in_last       (beat_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .consumed      (consumed)
  );

endmodule
