// ============================================================================
// files.f : testbench with the probes of the design review runs
// ============================================================================

+define+DC_REVIEW_PROBES
-f tb/files.f
