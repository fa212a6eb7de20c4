# Global placement, timing driven

source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_stage pins

global_placement -timing_driven -density $place_density
global_connect

save_stage global_place
