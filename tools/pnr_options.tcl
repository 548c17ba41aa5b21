# Options that only the layout tool takes, read by the stage scripts when
# PNR_OPTIONS names this file.
set cts_options [list -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew]
set hold_repair_options {-hold_missed_only}
