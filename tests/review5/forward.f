// ============================================================================
// forward.f : slot test with the forwarding probe
// ============================================================================

-f tests/slicer/files.f
tests/review5/dc_review5_forward.sv
