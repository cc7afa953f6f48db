# ECO on the routed layout

# Ends below these slacks (ps) count as violations and start a repair. The
# repair aims at the margins behind the clock tree (settings/cts.tcl), or at
# these targets where they lie higher. A chip top that times the block flat
# reads its hold a few ps worse than the block alone does, so every end keeps
# 10 ps here. The chain inputs came out of routing with 2 ps at FF.
set eco_setup_target 0
set eco_hold_target 10

# Trial knob, for exercising the repair on a layout that meets timing: the
# environment may raise the targets for one run. Without it they stay as above.
# The stage's input sums do not see it, so such a run goes into a build folder
# of its own (make B=...).
foreach {name variable} {ECO_SETUP_TARGET eco_setup_target ECO_HOLD_TARGET eco_hold_target} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

# Rounds of repair, routing and extraction, and passes of setup repair in
# each round, while violations remain and fall
set eco_rounds 3
set eco_setup_passes 3

# Ends that hold repair leaves behind get a buffer ahead of their pin, up to
# this many ends
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_single_ends_most 50
