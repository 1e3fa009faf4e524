// Core reset: synchronized rst_n stretched so that zero words flush the tiles,
// and the core's ready bit for the APB bank
module rxeq_core_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic ready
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

  // ready is low from the fall of rst_n, however short its pulse, and rises
  // at e1+17, the first edge at which the core is out of reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= sync_n & ~reset;
    end
  end

endmodule
