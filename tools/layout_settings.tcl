# Settings of laypnr that plain OpenROAD lacks, sourced by flow/setup.tcl

# No limit of the specification asks for buffers against crosstalk, and at this size they
# cost thousands of cells and routing room, so repair leaves them out.
set_signoff_parts -noise_cures 0
