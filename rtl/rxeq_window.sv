// Pin, history and tail registers, and the window of every tile.
// Word n+1 sits in the pin register while word n is in the history register
// and the last POST samples of word n-1 are in the tail register, so each
// tile's window is a fixed selection across the three. The pin register
// takes the ADC word as it is and zeroes it at its output, so adc_valid
// drives one flop and not 224 of them within its 300 ps input budget.
module rxeq_window
  import rxeq_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [SAMPLES*SAMPLE_W-1:0] adc_data,
  input  logic adc_valid,
  input  logic tag_pam8,
  input  logic tag_adapt,
  input  logic [1:0] tag_gen,

  output logic [PAIRS-1:0][WIN*SAMPLE_W-1:0] win_data,
  output logic win_valid,
  output logic win_pam8,
  output logic win_adapt,
  output logic [1:0] win_gen
);

  logic [SAMPLES-1:0][SAMPLE_W-1:0] pin_raw;
  logic [SAMPLES-1:0][SAMPLE_W-1:0] pin_data;
  logic [SAMPLES-1:0][SAMPLE_W-1:0] hist_data;
  logic [POST-1:0][SAMPLE_W-1:0] tail_data;
  logic pin_valid;
  logic pin_pam8;
  logic pin_adapt;
  logic [1:0] pin_gen;

  // Pin register
  always_ff @(posedge clk) begin
    pin_raw <= adc_data;
    pin_valid <= adc_valid & ~reset;
  end

  assign pin_data = pin_valid ? pin_raw : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_pam8 <= 1'b1;
      pin_adapt <= 1'b0;
      pin_gen <= 2'd0;
    end else begin
      pin_pam8 <= tag_pam8;
      pin_adapt <= tag_adapt;
      pin_gen <= tag_gen;
    end
  end

  // History and tail
  always_ff @(posedge clk) begin
    hist_data <= pin_data;
    tail_data <= hist_data[SAMPLES-1:SAMPLES-POST];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      win_valid <= 1'b0;
      win_pam8 <= 1'b1;
      win_adapt <= 1'b0;
      win_gen <= 2'd0;
    end else begin
      win_valid <= pin_valid;
      win_pam8 <= pin_pam8;
      win_adapt <= pin_adapt;
      win_gen <= pin_gen;
    end
  end

  // Window selection
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    for (genvar m = 0; m < WIN; m++) begin : g_sample
      localparam int INDEX = 2 * k - POST + m;
      if (INDEX < 0) begin : g_tail
        assign win_data[k][m*SAMPLE_W +: SAMPLE_W] = tail_data[INDEX+POST];
      end else if (INDEX < SAMPLES) begin : g_hist
        assign win_data[k][m*SAMPLE_W +: SAMPLE_W] = hist_data[INDEX];
      end else begin : g_head
        assign win_data[k][m*SAMPLE_W +: SAMPLE_W] = pin_data[INDEX-SAMPLES];
      end
    end
  end

endmodule
