// Block-wide sizes shared by the units.
package stap_pkg;

  parameter int LANES = 2;                          // covariance lanes (2 or 3)
  parameter int ELEMENTS = 36;                      // lower triangle of 8x8
  parameter int LANE_ELEMENTS = (ELEMENTS + LANES - 1) / LANES;

  // PROBLEM AND SNAPSHOT MEMORY
  parameter int CELLS = 64;                         // range cells per problem
  parameter int BEATS = 256;                        // input beats per problem
  parameter int SLOTS = 4;                          // problems per snapshot set
  parameter int TRAIN_CELLS = 32;                   // training cells taken from the mask
  parameter int QUEUE_DEPTH = 8;                    // problems held in both sets

  // SEQUENCING
  parameter int IDLE_CLOSE_CYCLES = 1024;           // quiet input before a partly filled set serves
  parameter int LOADER_QUIET_CYCLES = 16;           // quiet input before the loader stops
  parameter int WAKE_CYCLES = 3;                    // run request to start pulse
  // A status event raised on the edge at which IDLE rises needs two more control edges
  // to pass its two-cycle hold and clear. The hold gives twice that, and the enable flop one more.
  parameter int CONTROL_HOLD_CYCLES = 4;            // hold count after IDLE rises

  // REGISTERS AND TEST
  parameter logic [31:0] BLOCK_ID = 32'h5354_4150;
  parameter logic [7:0] MAP_VERSION = 8'd3;
  parameter int SCAN_CHAINS = 7;

endpackage
