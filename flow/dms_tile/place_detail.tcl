source flow/dms_tile/setup.tcl

open_stage global
read_sdc $sdc

# Repair
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

check_constraints $build/placed.constraints.rpt
check_supplies 1
check_macros

# Reports
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $build/placed.endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/placed.paths.rpt
set stages {
    "chain input registers"   {cand_r*/D first_r*/D pair_r*/D cfg_r*/D}
    "lane anchors"            {g_lane*.anchor*/D}
    "lane stage 1"            {g_lane*.stage1_*/D}
    "lane stage 2"            {g_lane*.stage2_*/D}
    "lane stage 3"            {g_lane*.stage3_*/D}
    "lane stage 4"            {g_lane*.stage4_*/D}
    "lane stage 5"            {g_lane*.stage5_*/D}
    "lane stage 6"            {g_lane*.stage6_*/D}
    "lane stage 7"            {g_lane*.stage7_*/D}
    "partner stage"           {u_partner_stage.*/D}
    "window lists"            {u_window_lists.*/D}
    "merge"                   {u_merge.*/D}
    "configuration"           {u_cfg_stage.*/D}
    "chain output registers"  {out_*/D}
    "chain output ports"      {out_* scan_out*}
}
report_slack_by_group $stages $build/placed.stages.rpt
save_stage placed
