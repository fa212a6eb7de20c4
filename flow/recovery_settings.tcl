# Settings of the power recovery on the routed block (release 1.3), in ps

# Hold at FF must stay at release 1.2's worst in each mode. Each change keeps
# 4 ps more for the new wires and the flow's reading, and on the routed block
# every end under the kept hold plus 2.5 ps gets delay cells, because the
# flow read hold at FF up to 2.3 ps better than sign-off on the recovery's
# first routed block (+8.7 ps against +6.4 ps at a residue macro's input).
set recovery_hold_kept {func 6.6 shift 4.2}
set recovery_hold_margin 4.0
set recovery_hold_check 2.5

# Setup at SS is spent only on cells with the threshold to spare, and only
# down to the floor, about three times the 10 ps that the flow reads worse
# than sign-off on the worst path. Output slews stay under the ceiling.
set recovery_setup_threshold 40
set recovery_setup_floor 30
set recovery_slew_ceiling 200

set recovery_slower_flavor {SL L L R}
set recovery_far_load_buffer BUFx2_ASAP7_75t_L

# A derivative's own recovery settings, over these
if {[info exists ::env(RECOVERY_SETTINGS)]} {
  source $::env(RECOVERY_SETTINGS)
}
