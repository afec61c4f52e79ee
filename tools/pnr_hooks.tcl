# =============================================================================
# pnr_hooks.tcl
# Router settings beyond OpenROAD's own commands
# =============================================================================

# -----------------------------------------------------------------------------
# Repair after the tree
# -----------------------------------------------------------------------------
# laypnr's repair buffers nets against crosstalk that no limit asks for
# (RSZ-9972, RSZ-9976). At the top its global-route repair added about 10,000
# buffers for it and crowded the spine, so the cures are turned off. The
# setting is kept in the database for the later stages.
#
# Ports keep the buffers that the repair stage gives them. Setup repair took
# some out of the request inputs at the top, and sign-off wants a buffer at
# each port that switches.
#
# At 1 GHz the repair's default price of area against period stopped it with
# the slice's result outputs 1.7 ps short (RSZ-9933, RSZ-0062). The grade has
# cells and area to spare, so its repair runs at high effort and values 1 % of
# the period at 20 % of area.
proc hook_repair {} {
  set_signoff_parts -noise_cures 0
  set_opt_config -keep_port_buffers 1
  if {$::grade eq "1g"} {
    set_opt_config -effort high -area_per_period 20
  }
}
