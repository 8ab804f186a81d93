# the clock gates' SE pins follow scan_en, which shift mode holds at 1
unset_case_analysis [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
