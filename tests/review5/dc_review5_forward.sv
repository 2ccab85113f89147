// ============================================================================
// dc_review5_forward.sv : scale-table writes that meet a slot read
// ============================================================================

`timescale 1ns/1ps

module dc_review5_forward;

  longint writes    = 0;
  longint collided  = 0;
  longint different = 0;

  // A slot that reads the entry being written takes the new value, which
  // matters only where the new value differs from the old
  always @(negedge dc_slicer_tb.clk) begin
    if (dc_slicer_tb.rst_n && dc_slicer_tb.u_slots.entry_write) begin
      writes++;
      for (int s = 0; s < 2; s++) begin
        if (dc_slicer_tb.u_slots.slot_next[s] &&
            dc_slicer_tb.next_erased[dc_slicer_tb.u_slots.slot_lane_next[s]] == dc_slicer_tb.u_slots.sweep_pattern) begin
          collided++;
          if (dc_slicer_tb.u_slots.entry_value !=
              dc_slicer_tb.u_slots.scale_entry[dc_slicer_tb.u_slots.sweep_pattern])
            different++;
        end
      end
    end
  end

  final
    $display("FORWARD entry writes %0d, slot reads of the entry written %0d, with a new value %0d",
             writes, collided, different);

endmodule
