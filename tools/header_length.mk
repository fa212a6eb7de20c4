# Simulator options of the header length bench runs, included by eco/header_length/bench.mk

# Options ahead of the sources in a bench copy's file list
HEADER_LENGTH_BENCH_OPTIONS := -Itb -Imodel --timescale 1ns/1ps

# The binary that VERILATE_CMD builds: $(1) the build folder, $(2) the top
VERILATED_BINARY = $(1)/V$(2)
