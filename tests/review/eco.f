// ============================================================================
// eco.f : design review probes on the release 1.3 copy
// ============================================================================

+define+DC_REVIEW_PROBES
-f tests/eco/files.f
