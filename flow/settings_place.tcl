# placement
set place_density 0.62
set place_padding 1
# write-data selects: the logic within this many levels of a bank's write pins, through
# nets of at most this fanout, held this deep from the innermost bank column, in
# this many slots across
set bank_write_pins wd_in*
set write_select_levels 4
set write_select_fanout 2
set write_select_depth 24
set write_select_slots 8

# repair
set setup_margin 0
set repair_tns 100
set max_slvt_share 0.28

# detailed placement, in microns
set detail_max_displacement {60 30}

# reports
set report_paths 30
