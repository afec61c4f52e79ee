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
#
# With the reset paths timed through the synchronizers' clear, the 1 GHz top's
# global-route repair, which sizes all cells together, left 34.65 % of its cells
# SLVT, against the cap of 25 %. At the top, sizing takes no cell with more than
# ten times the leakage of the present one: a step from RVT to LVT, never one to
# SLVT. The top then closed at +20.7 ps with 8.57 % SLVT.
proc hook_repair {} {
  set_signoff_parts -noise_cures 0
  set_opt_config -keep_port_buffers 1
  if {$::grade eq "1g"} {
    set_opt_config -effort high -area_per_period 20
    if {$::level eq "src_top"} {
      set_opt_config -limit_sizing_leakage 10
    }
  }
}
