module bnd_release (
  input  logic       clk,
  input  logic       rst,

  input  logic       pop,
  input  logic       discard,
  input  logic [7:0] head_line,
  input  logic [7:0] head_beats_m1,

  input  logic       read_hit,
  input  logic       packet_hit,
  input  logic [7:0] read_line,

  output logic [7:0] free_ptr
);

  logic [7:0] head_end;
  logic [7:0] popped_end;

  // end of the last packet popped, sent or discarded
  assign head_end = head_line + head_beats_m1 + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      popped_end <= '0;
    end else if (pop) begin
      popped_end <= head_end;
    end
  end

  // While a packet of the channel is read, release every line before the last line whose read was
  // issued (read_line holds it between reads); else release everything popped.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_ptr <= '0;
    end else if (read_hit || packet_hit) begin
      free_ptr <= read_line;
    end else if (discard) begin
      free_ptr <= head_end;
    end else begin
      free_ptr <= popped_end;
    end
  end

endmodule
