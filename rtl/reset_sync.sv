// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic sync_meta;
  logic sync_q;

  // The scan flops of the library have no asynchronous reset, so the raw
  // reset is sampled as data: assertion and release both take two edges.
  always_ff @(posedge clk) begin
    sync_meta <= rst_async_n;
    sync_q    <= sync_meta;
  end

  assign rst_sync_n = sync_q;

endmodule
