# Power recovery settings of release 1.5, over flow/recovery_settings.tcl

# Hold at FF that sign-off read on the routed block before the recovery, in ps
# (slack run of the start, +7.0 in both modes)
set recovery_hold_kept {func 7.0 shift 7.0}

# The block is synthesized whole, so no ECO gate reads u_pipe.s8_valid from afar.
set recovery_far_load_buffer ""
