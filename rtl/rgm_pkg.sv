// Shared sizes of the resource-grid mapper.
package rgm_pkg;

  // Reference-store macros for a candidate count: 208 words a candidate in 512-word macros
  function automatic int n_rs(input int n_cand);
    return (208 * n_cand + 511) / 512;
  endfunction

  localparam int TAG_LAT = 16;
  localparam int FIND_MAX = 6;
  localparam int REF_WORDS = 52;
  localparam int GRID_STRIDE = 273;
  localparam logic [2:0] CAND_NONE = 3'd7;
  localparam logic [7:0] LABEL_OVF = 8'd255;

endpackage
