# Settings of laypnr that plain OpenROAD lacks, sourced by flow/setup.tcl

# No limit of the specification asks for buffers against crosstalk, and at this size they
# cost thousands of cells and routing room, so repair leaves them out.
set_signoff_parts -noise_cures 0

# Timing repair weighs the area it adds against the period it gains. A level may let it
# spend more area for each percent of the period.
if {[info exists ::repair_area_per_period]} {
    set_opt_config -area_per_period $::repair_area_per_period
}
