# Layout settings of the two-lane derivative, over flow/settings.tcl

# Floorplan
# Core sizing area in um2: standard cells with every flop taken as its scan
# twin, from the derivative's first synthesis (85,050 cells, 14,444 flops).
# It stays fixed with the outline.
set sizing_cell_area 13183.6
