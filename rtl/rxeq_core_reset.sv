// Core reset: synchronized rst_n stretched so that zero words flush the tiles
module rxeq_core_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  // The synchronizer releases after edge e1+1. Holding the reset for 14 more
  // counts makes e1+16 the last edge that sees it, as the tiles need.
  localparam logic [3:0] HOLD = 4'd14;

  logic sync_n;
  logic [3:0] count;

  rxeq_reset_sync u_sync (
    .clk   (clk),
    .arst_n(rst_n),
    .rst_n (sync_n)
  );

  always_ff @(posedge clk) begin
    if (!sync_n) begin
      count <= '0;
      reset <= 1'b1;
    end else begin
      if (count != 4'hf) begin
        count <= count + 4'd1;
      end
      reset <= count < HOLD;
    end
  end

endmodule
