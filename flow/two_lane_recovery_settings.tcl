# Power recovery settings of the two-lane derivative, over flow/recovery_settings.tcl

# Hold at FF that sign-off read on the derivative's routed block before the
# recovery, in ps (slack run of the start, +7.5 func and +4.2 shift)
set recovery_hold_kept {func 7.5 shift 4.2}

# The block is synthesized whole, so no ECO gate reads u_pipe.s8_valid from afar.
set recovery_far_load_buffer ""
