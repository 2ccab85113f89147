# ============================================================================
# dc_aperture.connect : patch ports on the release 1.4 partition
# ============================================================================

# An input reads the net on the named pin of the start database. An output
# drives the named input pin in place of its start net, which keeps its
# driver and any other loads.
#
# port               direction  instance/pin
lost_run_0           input      u_weighting.lost_count[0]$_DFF_PN0_/Q
lost_run_1           input      u_weighting.lost_count[1]$_DFF_PN0_/Q
usable               input      u_regs.ap_usable$_DFF_PN0_/Q
joined               input      u_estimator.joined$_DFFE_PN0P_/Q
joined_next_base     input      u_estimator.joined$_DFFE_PN0P_/D
weight_enable_base   input      clockgate$_3/GATE
joined_next          output     u_estimator.joined$_DFFE_PN0P_/D
weight_enable        output     clockgate$_3/GATE
