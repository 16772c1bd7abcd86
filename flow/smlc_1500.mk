# speed grade at 1.5 GHz: link_clk period, from which the constraints derive every bound of one period
export LINK_PERIOD_PS = 666.7

# the grade's floorplan, grid, placement and tree values, read after flow/settings.tcl
export LEVEL_SETTINGS = flow/smlc_1500.tcl

# the last setup misses and the port registers' clock arrival are closed by threshold swaps on the routed database
FINAL_INPUT = 9_swap
