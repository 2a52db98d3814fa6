# placement
set place_density 0.62
set place_padding 1

# repair
set setup_margin 0
set repair_tns 100
set max_slvt_share 0.28

# detailed placement, in microns
set detail_max_displacement {60 30}

# reports
set report_paths 30
