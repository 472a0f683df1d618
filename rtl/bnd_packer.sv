module bnd_packer #(
  parameter int DESC_DEPTH = 16,
  localparam int CW = $clog2(DESC_DEPTH + 1)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          core_rst,
  input  logic          test_enable,
  input  logic          start_valid,
  input  logic [15:0]   start_tag,
  input  logic          pay_valid,
  input  logic [63:0]   pay_data,
  input  logic          end_valid,
  input  logic          end_err,
  input  logic [13:0]   end_len,
  input  logic [CW-1:0] held,
  input  logic          delivered,
  input  logic          writer_room,
  input  logic          line_written,
  input  logic          push_valid,
  input  logic [7:0]    push_end,
  output logic          place_valid,
  output logic          place_line,
  output logic          place_push,
  output logic [7:0]    place_addr,
  output logic [511:0]  place_data,
  output logic [15:0]   place_tag,
  output logic [7:0]    place_first,
  output logic [13:0]   place_len,
  output logic          place_err,
  output logic [7:0]    write_end,
  output logic          drop_start,
  output logic          drop_line
);

  logic [3:0]    count;
  logic [2:0]    slot;
  logic [7:0]    slot_enable;
  logic          active;
  logic          finishing;
  logic          placed;
  logic [7:0]    packet_line;
  logic [15:0]   tag;
  logic          finish_err;
  logic [13:0]   finish_len;
  logic [7:0]    committed;
  logic [7:0]    next_line;
  logic [CW-1:0] reserved;

  logic          start_ok;
  logic          line_full;
  logic          want_line;
  logic          want_token;
  logic          staged_free;
  logic          stage_line;
  logic          stage_token;
  logic          stage;
  logic          drop_staged;
  logic          take_word;

  logic          staged;
  logic          staged_line;
  logic          staged_push;
  logic [7:0]    staged_addr;
  logic [15:0]   staged_tag;
  logic [7:0]    staged_first;
  logic [13:0]   staged_len;
  logic          staged_err;

  // descriptor reservation, reserved counting held and in-flight packets
  assign start_ok = start_valid & (reserved < CW'(DESC_DEPTH));
  assign drop_start = start_valid & ~start_ok;

  // A full line waits for the next word or the frame's end, so that the last line of a packet is
  // known as such when it is placed.
  assign line_full = count == 4'd8;
  assign want_line = (pay_valid & active & line_full) | (finishing & (count != 4'd0));
  assign want_token = finishing & (count == 4'd0);

  // A placed line waits in the staging register for room in the writer. The writer keeps a line
  // until it holds two, so without this stage the last line of a packet, which can follow the line
  // before it within two cycles, would find no room while the top cedes one cycle in eight. A line
  // takes its address here; the writer holds it until the top has released that line, so a frame is
  // dropped only when the writer and the staging register are all taken.
  assign staged_free = ~staged | writer_room;
  assign stage_line = want_line & staged_free;
  assign stage_token = want_token & staged_free;
  assign stage = stage_line | stage_token;
  assign drop_line = (want_line | want_token) & ~staged_free;

  // A drop finds the writer and the staging register all taken. The entries of the dropped frame are
  // those after the last entry that pushes a descriptor: the staging register's unless it pushes, and
  // the writer discards its own the same way, so that they do not wait for lines that the top has not
  // released while later frames find no room.
  assign drop_staged = drop_line & ~staged_push;

  // line assembly and staging, one clock gate for each word of a line
  assign take_word = pay_valid & active;
  assign slot = line_full ? 3'd0 : count[2:0];

  for (genvar i = 0; i < 8; i++) begin : g_word
    logic        word_clk;
    logic        staged_clk;
    logic [63:0] line_word;
    logic [63:0] staged_word;

    assign slot_enable[i] = take_word & (slot == 3'(i));

    bnd_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (slot_enable[i]),
      .test_enable (test_enable),
      .gclk        (word_clk)
    );

    bnd_clock_gate u_staged_gate (
      .clk         (clk),
      .enable      (stage_line),
      .test_enable (test_enable),
      .gclk        (staged_clk)
    );

    always_ff @(posedge word_clk) begin
      line_word <= pay_data;
    end

    always_ff @(posedge staged_clk) begin
      staged_word <= line_word;
    end

    assign place_data[64*i +: 64] = staged_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staged      <= 1'b0;
      staged_line <= 1'b0;
      staged_push <= 1'b0;
    end else begin
      staged <= stage | (staged & ~writer_room & ~drop_staged);
      if (stage) begin
        staged_line <= stage_line;
        staged_push <= finishing;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage) begin
      staged_addr  <= next_line;
      staged_tag   <= tag;
      staged_first <= placed ? packet_line : next_line;
      staged_len   <= finish_len;
      staged_err   <= finish_err;
    end
  end

  assign place_valid = staged & writer_room;
  assign place_line = staged_line;
  assign place_push = staged_push;
  assign place_addr = staged_addr;
  assign place_tag = staged_tag;
  assign place_first = staged_first;
  assign place_len = staged_len;
  assign place_err = staged_err;

  // packet state
  always_ff @(posedge clk) begin
    if (rst) begin
      active    <= 1'b0;
      finishing <= 1'b0;
      count     <= '0;
      placed    <= 1'b0;
    end else begin
      if (start_valid) begin
        active <= start_ok;
      end else if (end_valid || drop_line) begin
        active <= 1'b0;
      end
      finishing <= end_valid & active & ~drop_line;
      if (drop_line || finishing || start_valid) begin
        count <= '0;
      end else if (take_word) begin
        count <= line_full ? 4'd1 : count + 4'd1;
      end
      if (drop_line || finishing) begin
        placed <= 1'b0;
      end else if (stage_line) begin
        placed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      tag <= start_tag;
    end
    if (end_valid) begin
      finish_err <= end_err;
      finish_len <= end_len;
    end
    if (stage_line && !placed) begin
      packet_line <= next_line;
    end
  end

  // line pointers; a dropped packet returns its lines at once, and a reset rewinds to the end of
  // the last packet whose descriptor was pushed
  always_ff @(posedge clk) begin
    if (core_rst) begin
      committed <= '0;
    end else if (push_valid) begin
      committed <= push_end;
    end
  end

  // the line after the last line written, rewound with next_line by a receive reset
  always_ff @(posedge clk) begin
    if (rst) begin
      write_end <= committed;
    end else if (line_written) begin
      write_end <= push_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_line <= committed;
    end else if (stage_line) begin
      next_line <= next_line + 8'd1;
    end else if (drop_line && placed) begin
      next_line <= packet_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= held;
    end else begin
      reserved <= reserved + CW'(start_ok) - CW'(delivered) - CW'(drop_line);
    end
  end

endmodule
