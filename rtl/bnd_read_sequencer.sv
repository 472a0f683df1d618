module bnd_read_sequencer (
  input  logic        clk,
  input  logic        rst,

  input  logic        match,
  input  logic        fire,
  input  logic [7:0]  fire_channel,
  input  logic [15:0] fire_tag,
  input  logic [7:0]  fire_line,
  input  logic [7:0]  fire_beats_m1,
  input  logic        fire_single,
  input  logic [5:0]  fire_bytes,
  output logic        can_issue,

  input  logic [7:0]  wr_full,
  input  logic        consumed,

  output logic [7:0]  read_line,

  output logic [7:0]  read_hit,
  output logic [7:0]  packet_hit,

  output logic [15:0] beat_tag,
  output logic        beat_last,
  output logic [5:0]  beat_bytes
);

  // one credit per egress fifo entry, six stored and the pair; beat fields wait out the buffer
  // port, the macro and the three tree levels
  localparam int CREDITS = 8;
  localparam int BEAT_DELAY = 5;

  logic [7:0]  writer_full;
  logic [2:0]  cede_spacing;
  logic        cede_now;
  logic        cede_taken;
  logic [3:0]  credits;
  logic [3:0]  credits_kept;
  logic [3:0]  credits_spent;
  logic        credits_left;
  logic        credit_ok;
  logic        bubble;
  logic        issue_next;
  logic        issue;

  logic        packet_have;
  logic [7:0]  packet_channel;
  logic [7:0]  packet_line;
  logic [7:0]  packet_left;
  logic [15:0] packet_tag;
  logic [5:0]  packet_bytes;
  logic        packet_last;

  logic        read_valid;
  logic [7:0]  read_channel;
  logic [15:0] read_tag;
  logic        read_last;
  logic [5:0]  read_bytes;

  logic [BEAT_DELAY-1:0][15:0]  delay_tag;
  logic [BEAT_DELAY-1:0]        delay_last;
  logic [BEAT_DELAY-1:0][5:0]   delay_bytes;

  // writer state seen one cycle late
  always_ff @(posedge clk) begin
    if (rst) begin
      writer_full <= '0;
    end else begin
      writer_full <= wr_full;
    end
  end

  // cede the next cycle when the channel just read has a full writer, at most one cycle in eight
  assign cede_now = read_valid & (cede_spacing == 3'd0) & (|(read_channel & writer_full));
  assign cede_taken = cede_now & credit_ok & (packet_have | match);

  always_ff @(posedge clk) begin
    if (rst) begin
      cede_spacing <= '0;
    end else if (cede_taken) begin
      cede_spacing <= 3'd7;
    end else if (cede_spacing != 3'd0) begin
      cede_spacing <= cede_spacing - 3'd1;
    end
  end

  // a read is issued only with room for it in the egress fifo
  assign credit_ok = credits_left | consumed;
  assign bubble = cede_now | ~credit_ok;
  assign issue_next = packet_have & ~bubble;
  assign can_issue = ~packet_have & ~bubble;
  assign issue = issue_next | fire;

  // both outcomes are prepared, the issue decision only selects
  assign credits_kept = credits + {3'd0, consumed};
  assign credits_spent = credits_kept - 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'(CREDITS);
      credits_left <= 1'b1;
    end else if (issue) begin
      credits <= credits_spent;
      credits_left <= credits_spent != 4'd0;
    end else begin
      credits <= credits_kept;
      credits_left <= credits_kept != 4'd0;
    end
  end

  // packet in progress, first beat issued by the merge
  assign packet_last = packet_left == 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_have <= 1'b0;
    end else if (issue_next) begin
      packet_have <= ~packet_last;
    end else if (fire) begin
      packet_have <= ~fire_single;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_next) begin
      packet_line <= packet_line + 8'd1;
      packet_left <= packet_left - 8'd1;
    end else if (fire) begin
      packet_channel <= fire_channel;
      packet_line <= fire_line;
      packet_left <= fire_beats_m1;
      packet_tag <= fire_tag;
      packet_bytes <= fire_bytes;
    end
  end

  // read command
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_next) begin
      read_channel <= packet_channel;
      read_line <= packet_line + 8'd1;
      read_tag <= packet_tag;
      read_last <= packet_last;
      read_bytes <= packet_bytes;
    end else if (fire) begin
      read_channel <= fire_channel;
      read_line <= fire_line;
      read_tag <= fire_tag;
      read_last <= fire_single;
      read_bytes <= fire_bytes;
    end
  end

  // channels with a line still to read, for the release
  assign read_hit = read_channel & {8{read_valid}};
  assign packet_hit = packet_channel & {8{packet_have}};

  // beat fields follow the data through the buffer port and the read tree
  always_ff @(posedge clk) begin
    delay_tag <= {delay_tag[BEAT_DELAY-2:0], read_tag};
    delay_last <= {delay_last[BEAT_DELAY-2:0], read_last};
    delay_bytes <= {delay_bytes[BEAT_DELAY-2:0], read_bytes};
  end

  assign beat_tag = delay_tag[BEAT_DELAY-1];
  assign beat_last = delay_last[BEAT_DELAY-1];
  assign beat_bytes = delay_bytes[BEAT_DELAY-1];

endmodule
