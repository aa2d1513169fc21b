# timing, repair and reports aim at what sign-off will read, not at the
# library tables alone
set_signoff_aim

# nets of ports under case analysis (scan_en, test_mode) are left unbuffered
# unless repair_design is told otherwise
set ::flow::repair_options -case_ports
