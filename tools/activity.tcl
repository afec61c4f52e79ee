# =============================================================================
# activity.tcl
# Reads a window of a net dump for power
# =============================================================================

# The dump names nets, not pins, so each net's activity goes to every pin on it.
# Only the window between begin and end (ps) is read.
proc read_window_activity {vcd scope begin_ps end_ps} {
  read_vcd -nets -scope $scope -begin_time $begin_ps -end_time $end_ps $vcd
}
