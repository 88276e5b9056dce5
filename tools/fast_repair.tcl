# Fast grade: price of speed in the router's repairs

# Pay up to 20% of area for 1% of period. The first layout's repairs stopped with about 9,200 um2 of the
# core free, each noting that area was cheap there (RSZ-9933).
set_opt_config -area_per_period 20
