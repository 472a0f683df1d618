module bnd_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic sync_rst_n,
  output logic rst_early,
  output logic rst
);

  logic [1:0] chain;
  logic       released;
  logic [1:0] pipe;

  // asynchronous assertion, release on clk
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      chain <= 2'b00;
    end else begin
      chain <= {chain[0], 1'b1};
    end
  end

  // held released in shift
  assign released = chain[1] | scan_mode;
  assign sync_rst_n = released;

  // two plain stages, so that assertion is synchronous at every user as well
  always_ff @(posedge clk) begin
    pipe <= {pipe[0], ~released};
  end

  // the first plain stage, one cycle ahead of rst, for a flag that has to lead the domain out of reset
  assign rst_early = pipe[0];
  assign rst = pipe[1];

endmodule
