# Power recovery settings of the two-lane derivative, over flow/recovery_settings.tcl

# Hold at FF that sign-off read on the derivative's routed block before the
# recovery, in ps (slack run of the start, +8.8 in both modes)
set recovery_hold_kept {func 8.8 shift 8.8}

# The block is synthesized whole, so no ECO gate reads u_pipe.s8_valid from afar.
set recovery_far_load_buffer ""
