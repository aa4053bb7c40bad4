# ============================================================================
# eco_repair.tcl : hold repair of the ECO's new paths
# ============================================================================

# Only ends that miss the margin get buffers. laypnr's repair_timing would
# otherwise move cells, size them down for room and place the die again.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only \
    -skip_cell_moves -skip_placing_again -skip_size_down
