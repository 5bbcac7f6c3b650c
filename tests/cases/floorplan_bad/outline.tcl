# Outline of both levels (um) for the bad slice
set slice_width 124.200
set slice_height 264.600
set slice_core_width 122.472
set slice_core_height 262.440
set channel 10.008
set spine 31.608
set north_strip 7.452
set die_width 552.744
set die_height 276.372
