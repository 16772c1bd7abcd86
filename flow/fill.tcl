source flow/libraries.tcl
load_stage 8_route 1

# fillers only: decap cells placed after routing can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

save_stage 9_fill
