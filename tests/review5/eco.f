// ============================================================================
// eco.f : leave-rule and slot runs on the release 1.3 copy
// ============================================================================

-f tests/review/eco.f
tests/review5/dc_review5_tb.sv
