// Reset synchronizer with asynchronous assertion and clocked release.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;  // first stage, may go metastable on release
  logic sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // SCAN BYPASS
  // A kit cell keeps the bypass a single mux that synthesis cannot merge into the reset tree.
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0(sync),
    .A1(rst_n),
    .S (test_mode),
    .X (rst_n_out)
  );

endmodule
