// Sizes and request codes common to the core units.
package bottrop_pkg;

  localparam int SEARCH_DEPTH = 48;       // samples searched for the surface, 32 to 48
  localparam int MAX_SURFACE = 48;        // deepest surface, so that 16 samples remain
  localparam int VOLUME_PROFILES = 1024;
  localparam int TIMEOUT_CYCLES = 4096;   // core cycles without a whole profile while armed
  localparam int OUTPUT_FIFO_DEPTH = 8;   // beats held behind the slice output register

  // REQUEST OPCODES
  localparam logic [3:0] OP_ARM = 4'h1;
  localparam logic [3:0] OP_ENFACE = 4'h2;
  localparam logic [3:0] OP_BSCAN = 4'h3;
  localparam logic [3:0] OP_SURFACE = 4'h4;
  localparam logic [3:0] OP_STATUS = 4'h5;

endpackage
