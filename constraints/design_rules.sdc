# The memories' Liberty gives 227 ps only as its library default, which the timer
# applies to output pins, so the memory inputs had no limit and the route left up to
# 587 ps at a bank's write data. A design limit reaches every pin, and the timer
# takes the smaller of it and a cell's own (320 ps on the standard cells).
set_max_transition 227 [current_design]
