# =============================================================================
# release_1_1.tcl
# Spare-gate patch for the release 1.1 error decision
# =============================================================================

# In release 1.1 READ_CLEAR no longer fits a meter array. In the lane, the
# meter term of kind_fits (opcode METER, READ or READ_CLEAR on a meter) loses
# READ_CLEAR:
#
#   meter_fits_1_1 = meter_fits_1_0 & !(opcode == READ_CLEAR)
#
# Synthesis built meter_fits_1_0 as one OA211 per lane, (opcode[0] | opcode[1])
# & kind[1] & !kind[0], whose inverse feeds the error decision through a
# non-critical pin (over 600 ps of setup slack at SS). The patch puts a NAND
# in place of that inverter, so the error paths through the index compare keep
# their gates and wires:
#
#   read_clear_n    = NAND(opcode[1], opcode[0])
#   meter_fits_n    = NAND(meter_fits_1_0, read_clear_n)
#
# The opcode inputs are the OA211's own. Each lane's gates come from
# cluster 11, the cluster nearest its error logic. Lane 1 takes the AOI22 and
# OAI22 of that cluster as NAND gates, with their second pair of inputs left
# on the cluster's tie-low net.
#
# The inverters that the patch bypasses stay in place with no load.

# The base layout's cells that the rows below name, with their function
set patch_expected {
  _73808_   OA211x2_ASAP7_75t_R
  _73809_   INVx1_ASAP7_75t_R
  _73811_   AOI21x1_ASAP7_75t_SL
  _73854_   OA211x2_ASAP7_75t_R
  _73855_   INVx1_ASAP7_75t_R
  remap7394 AO22x1_ASAP7_75t_SL
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------
# Each row: instance, its pin, and the net it takes. A net is named by a pin
# that is on it in the base layout (instance/pin), or is a new net of the
# patch (a bare name). Every name is looked up before the first change.
set patch_connections {}

# Lane 0
lappend patch_connections \
  {spare_11_3 A  _73808_/A2} \
  {spare_11_3 B  _73808_/A1} \
  {spare_11_3 Y  lane0_read_clear_n} \
  {spare_11_4 A  _73809_/A} \
  {spare_11_4 B  lane0_read_clear_n} \
  {spare_11_4 Y  lane0_meter_fits_n} \
  {_73811_    A1 lane0_meter_fits_n}

# Lane 1
lappend patch_connections \
  {spare_11_7 A1 _73854_/A2} \
  {spare_11_7 A2 _73854_/A1} \
  {spare_11_7 Y  lane1_read_clear_n} \
  {spare_11_8 A1 _73855_/A} \
  {spare_11_8 B1 lane1_read_clear_n} \
  {spare_11_8 Y  lane1_meter_fits_n} \
  {remap7394  B2 lane1_meter_fits_n}

# -----------------------------------------------------------------------------
# Registers whose next state the patch changes
# -----------------------------------------------------------------------------
set patch_registers {
  {g_lane[0].u_lane.execute_error$_DFF_P_}
  {g_lane[1].u_lane.execute_error$_DFF_P_}
}

# Paths through the patch: the net that fed the error decision in the base
# layout, and the one that feeds it after the patch
set patch_paths {
  lane_0_meter_term _42772_ lane0_meter_fits_n
  lane_1_meter_term _42818_ lane1_meter_fits_n
}
