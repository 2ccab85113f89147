// ============================================================================
// files.f : testbench with the probes of the fifth review's runs
// ============================================================================

-f tests/review/files.f
tests/review5/dc_review5_tb.sv
