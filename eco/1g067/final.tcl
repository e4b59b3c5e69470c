source eco/common.tcl
open_round $build/eco_1.odb $build/eco_1.spef
set block [ord::get_db_block]

# VIEWS
# Round 1 keeps every wire of the base, so the revision is its database with the base's extraction.
set figures [round_slack]
write_views $build/6_final $build/eco_1.spef
set line [format "final: %s; SLVT %.2f%%" [slack_text $figures] [slvt_share $block]]
set channel [open $report_dir/eco_final.txt w]
puts $channel $line
close $channel
puts "eco 1g067: $line"
