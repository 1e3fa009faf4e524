// Sizing and number formats shared by tile and top
package rxeq_pkg;

  localparam int NTAPS = 16;
  localparam int PRE = 3;
  localparam int POST = NTAPS - 1 - PRE;
  localparam int WIN = NTAPS + 1;

  localparam int SAMPLE_W = 7;
  localparam int COEF_W = 8;
  localparam int Y_W = 9;
  localparam int DFE_W = 8;
  localparam int LEVEL_W = 9;
  localparam int THR_W = 10;
  localparam int GAIN_W = 7;
  localparam int MM_W = 12;
  localparam int TED_W = 10;

  localparam int PAIRS = 16;
  localparam int SAMPLES = 32;

endpackage
