# ------------------------------------------------------------------
# clock_slew_limit.sdc    Clock-path slew limit for the report's test
# ------------------------------------------------------------------

set_max_transition 150 -clock_path [all_clocks]
