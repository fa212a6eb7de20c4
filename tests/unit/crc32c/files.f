rtl/crc32c_pkg.sv
rtl/crc32c_fold.sv
rtl/crc32c_shift.sv
rtl/crc32c_mul64.sv
rtl/crc32c_init_term.sv
tests/unit/crc32c/crc32c_tb.sv
