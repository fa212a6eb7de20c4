# Layout settings of the two-lane derivative, over flow/settings.tcl

# Floorplan
# Core sizing area in um2: standard cells with every flop taken as its scan
# twin, from the derivative's first synthesis (85,050 cells, 14,444 flops).
# It stays fixed with the outline.
set sizing_cell_area 13183.6

# Clock tree
# The first tree put bank 0's residue macro 39 ps after the registers' mean
# arrival, where its inputs miss hold by 8 ps at FF and have 40 ps of setup,
# too little to clock it early. A late macro costs only hold cells on its
# inputs, and the read path keeps its margin of several hundred ps.
set macro_clock_window {-120 45}
