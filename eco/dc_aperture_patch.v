// ============================================================================
// dc_aperture_patch.v : load skip of release 1.5 on spare cells
// ============================================================================

// The load skip of release 1.5 on the release 1.4 partition, mapped by hand
// onto the spare kinds, because synthesis mapped it onto seven NAND gates
// of which four lie beyond the spares' reach. dc_aperture.connect names the
// start pins of the ports. skip is set while the aperture is usable and its
// lost-signal run register holds two (lost_run_1 set, lost_run_0 clear).
// The join flag then holds, and the weight register's clock gate takes
// lost_run_0, which is 0 whenever skip is set, in place of its release 1.4
// enable.
module dc_aperture_patch (
  lost_run_0,
  lost_run_1,
  usable,
  joined,
  joined_next_base,
  weight_enable_base,
  joined_next,
  weight_enable
);
  input  lost_run_0;
  input  lost_run_1;
  input  usable;
  input  joined;
  input  joined_next_base;
  input  weight_enable_base;
  output joined_next;
  output weight_enable;

  wire run_usable_n;
  wire skip;

  sg13g2_nand2_1 eco_run_usable (
    .Y(run_usable_n),
    .A(usable),
    .B(lost_run_1)
  );

  sg13g2_nor2_1 eco_skip (
    .Y(skip),
    .A(lost_run_0),
    .B(run_usable_n)
  );

  sg13g2_mux2_1 eco_joined (
    .X(joined_next),
    .A0(joined_next_base),
    .A1(joined),
    .S(skip)
  );

  sg13g2_mux2_1 eco_weight_enable (
    .X(weight_enable),
    .A0(weight_enable_base),
    .A1(lost_run_0),
    .S(skip)
  );

endmodule
