# laypnr's timing-driven placement and setup repair give setup slack beyond
# the target to area and power
set_opt_config -spend_slack 1
