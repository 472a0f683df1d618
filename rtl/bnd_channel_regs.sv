module bnd_channel_regs #(
  parameter int DESC_DEPTH = 16,
  localparam int CW = $clog2(DESC_DEPTH + 1)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          desc_valid,
  input  logic          desc_err,
  input  logic          drop_start,
  input  logic          drop_line,
  input  logic [7:0]    write_end,
  input  logic [7:0]    free_line,
  input  logic [CW-1:0] held,
  input  logic [3:0]    reg_addr,
  output logic [31:0]   reg_rdata
);

  logic [31:0] frames;
  logic [31:0] bad;
  logic [31:0] drops;
  logic [31:0] status;
  logic        frame_seen;
  logic        bad_seen;
  logic        drop_seen;
  logic        drop_twice;

  // counters, with their events registered first so that no carry chain starts late
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_seen <= 1'b0;
      bad_seen   <= 1'b0;
      drop_seen  <= 1'b0;
      drop_twice <= 1'b0;
    end else begin
      frame_seen <= desc_valid & ~desc_err;
      bad_seen   <= desc_valid & desc_err;
      drop_seen  <= drop_start | drop_line;
      drop_twice <= drop_start & drop_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frames <= '0;
      bad    <= '0;
      drops  <= '0;
    end else begin
      if (frame_seen) begin
        frames <= frames + 32'd1;
      end
      if (bad_seen) begin
        bad <= bad + 32'd1;
      end
      if (drop_seen) begin
        drops <= drops + {30'd0, drop_twice, ~drop_twice};
      end
    end
  end

  assign status = {10'd0, 6'(held), free_line, write_end};

  // read data; every register is read-only, so writes are ignored
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else begin
      case (reg_addr)
        4'd0: reg_rdata <= frames;
        4'd1: reg_rdata <= bad;
        4'd2: reg_rdata <= drops;
        4'd3: reg_rdata <= status;
        default: reg_rdata <= '0;
      endcase
    end
  end

endmodule
