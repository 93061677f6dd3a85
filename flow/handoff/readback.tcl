# One corner's chip model read back in sta, with the same figures as the flat chip

source [file dirname [info script]]/figures.tcl

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)

read_liberty $out/oleander_$corner.lib
read_verilog $work/readback_top.v
link_design readback_top

read_sdc $work/oleander_func_model.sdc
set_propagated_clock [all_clocks]

handoff_paths $::env(HANDOFF_COMPARISONS) $work/model_$corner
