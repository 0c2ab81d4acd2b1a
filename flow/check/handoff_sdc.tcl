# Hand-off constraints read with the views alone

# Read the views at one corner
set corner $::env(PNC_HANDOFF_CORNER)
set pvt [dict get {slow SS fast FF} $corner]
set mode $::env(PNC_HANDOFF_MODE)
source [file join [file dirname [info script]] .. views_setup.tcl]
read_block_views $pvt

# Read the hand-off SDC
# The markers bound the lines that the Makefile searches for warnings.
puts "views: reading pnc_$mode.sdc"
read_sdc $handoff/pnc_$mode.sdc
puts "views: read pnc_$mode.sdc"

# Record the slack for the check against the flow's SDC
write_slacks $handoff/work/slack_${mode}_${corner}_views.tsv
puts [format "views: %s at %s with pnc_%s.sdc, worst setup %.1f ps, worst hold %.1f ps" $mode $pvt $mode \
          [worst_slack -max] [worst_slack -min]]
