# Before global placement

# Keep the timing-driven repair off scan_en, whose 2,900 loads across the die
# stop its rebuffering with RSZ-2008 (wire step options empty). The repair after
# global placement buffers it.
set_dont_touch [get_nets scan_en]
