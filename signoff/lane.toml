include = "signoff/lane.limits.toml"
design = "designs/lane.json"

# the released lane; ECO 1's lane with -D work=build/eco1/lane
[vars]
work = "build/lane"

[files]
synth = "$work/results/ihp-sg13g2/lane/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/lane/base/6_final.odb"
gds = "$work/results/ihp-sg13g2/lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lane_shift.sdc"]

# Boundary budgets, derived in doc/constraints.rst. Every input but the reset
# goes straight to a register and every output comes from one.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = ["frm_valid", "frm_call*", "frm_magnitude*", "frm_sign*", "mem_req_grant", "mem_rsp_*",
        "out_take", "play_frame*", "scan_in*"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["frm_take", "mem_req_valid", "mem_req_write", "mem_req_bank*", "mem_req_addr*",
        "mem_req_wdata*", "mem_req_tag*", "mem_req_time*", "out_valid", "out_call*", "out_frame*",
        "out_octets*", "done_*", "lat_max*", "scan_out*"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]

# scan, which the RTL declares but the flow stitches
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops at the floorplan and stitches the four sub-chains after placement"

# The lane is tested where it stands, in the chip's bench, which needs the
# chip's memories and pad cells.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
