// ============================================================================
// files.f : testbench with the probes of the leave-rule runs
// ============================================================================

-f tests/review/files.f
tests/review5/dc_review5_tb.sv
