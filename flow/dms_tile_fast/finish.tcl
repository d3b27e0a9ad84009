# Speed grade 0.9 ns, the tile's fill: the released fillers, and SLVT's beside SLVT cells,
# whose implant needs fill of its own flavour
rename filler_placement grade_released_filler_placement
proc filler_placement {masters args} {
    grade_released_filler_placement [concat $masters {FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}] {*}$args
}
