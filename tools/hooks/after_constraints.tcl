# timing, repair and reports aim at what sign-off will read, not at the
# library tables alone
set_signoff_aim
