// Block-wide sizes shared by the units.
package stap_pkg;

  parameter int LANES = 2;                          // covariance lanes (2 or 3)
  parameter int ELEMENTS = 36;                      // lower triangle of 8x8
  parameter int LANE_ELEMENTS = (ELEMENTS + LANES - 1) / LANES;

endpackage
