// Design-wide sizes shared by the top level and the warp slice.
package skoll_pkg;

  // Tile directory entries per slice: 32, 64 or 128
  localparam int TILE_ENTRIES = 64;

endpackage
