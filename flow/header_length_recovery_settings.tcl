# Power recovery settings of release 1.5, over flow/recovery_settings.tcl

# Hold at FF that sign-off read on the routed block before the recovery, in ps
# (slack run of the start, +9.0 in both modes)
set recovery_hold_kept {func 9.0 shift 9.0}

# The flow read hold at FF 3.7 ps better than sign-off at bank 1's residue
# macro input on a first recovered block (+9.5 ps against +5.8 ps, through an
# RVT inverter), so the routed check asks for 4.5 ps over the kept hold, where
# release 1.3's asks for 2.5 ps. Each change keeps 6 ps, so that the check
# stays under what the delay cells are placed for.
set recovery_hold_margin 6.0
set recovery_hold_check 4.5

# The block is synthesized whole, so no ECO gate reads u_pipe.s8_valid from afar.
set recovery_far_load_buffer ""
