source flow/dms_top/setup.tcl

open_top_stage global
read_sdc $sdc

# Tie cells
# Synthesis leaves one tie cell of each kind for all twelve tiles' tile_index pins and T0's
# empty pair stream. Each pin gets its own, beside it.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout -separation 0.5 $tie
}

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
set groups {
    "candidate inputs"        {cand*}
    "candidate buffer"        {u_cand_buffer.*/D}
    "chain head into T0"      {gen_tile?0?.u_tile/in_*}
    "chain hops"              {gen_tile*u_tile/in_*}
    "chain turn, T5 to T6"    {gen_tile?6?.u_tile/in_*}
    "return from T11"         {u_result.return_*/D}
    "result path"             {u_result.*/D}
    "result outputs"          {res_* axi_phase}
    "AXI inputs"              {s_axi_a* s_axi_w* s_axi_bready s_axi_rready}
    "AXI slave and registers" {u_axi_slave.*/D u_registers.*/D}
    "AXI outputs"             {s_axi_*ready s_axi_b* s_axi_r*}
    "status counters"         {u_status.*/D}
    "configuration sender"    {u_cfg_sender.*/D}
    "tile resets"             {gen_tile*u_tile/rst_n}
    "scan enable at tiles"    {gen_tile*u_tile/scan_en}
    "scan chains into tiles"  {gen_tile*u_tile/scan_in*}
}
report_slack_by_group $groups $build/placed.groups.rpt
save_stage placed
