`ifdef FORMAL
  // Start from a reset of the core side
  initial assume (!rst_n);

  // The flag that stands in for the magnitude compare
  always @* begin
    gap_passed_tracks: assert (gap_passed == (gap_count > gap_max));
  end
`endif
