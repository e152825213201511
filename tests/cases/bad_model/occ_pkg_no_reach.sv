// Package with the window reach renamed, which the model must refuse.
package occ_pkg;

  localparam int OCC_WINDOW_REACH = 12;

endpackage
