# The chip after ECO 1 (STATUS.FILL_END and CTRL.FILL_IRQ_EN), made on
# release 1.1's routed database. The design and bench are the patched copy
# that make writes from eco/eco1.patch.
include = "signoff/oleander_eco1.limits.toml"
design = "build/eco1/src/design.json"
# a 3.7 mm chip with four lane blocks: every tool gets four times its time-out
patience = 4

[vars]
variant = "eco1"
work = "build/oleander"

# the patched RTL's synthesis by the frozen flow's settings, the ECO's
# routed database and its GDS with seal ring and fill
[files]
synth = "build/eco1/synth/results/ihp-sg13g2/oleander/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/oleander/$variant/6_final.odb"
gds = "build/eco1/gds/oleander.gds"

# constraints, one SDC a mode, from the patched copy
[[mode]]
name = "func"
sdc = ["build/eco1/src/flow/constraints/oleander_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/src/flow/constraints/oleander_shift.sdc"]

# scan shift: the tester drives and strobes the pins on test_clk
[[timing.port]]
name = ["scan_in*", "host_data*", "host_start", "host_valid", "tdm_fsync", "spi_mosi", "spi_cs_n"]
modes = ["shift"]
input_ns = [2.0, 18.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# the tester masks the functional outputs through shift; a 2 ns margin keeps
# them constrained
[[timing.port]]
name = ["host_ready", "tdm_hwy*", "spi_miso", "irq"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# in function the scan outputs carry the chains' last flops, which nothing reads
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.0]

# clock-domain crossings, as in the specification's crossing table
[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_core.u_host_fifo.u_wr_ptr_sync.meta", "u_core.u_host_fifo.u_rd_ptr_sync.meta", "u_core.u_frame_sync.meta"]
reason = "Gray-coded counts: the host FIFO's write and read pointers and the TDM frame number"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_core.u_spi_regs.u_host_err_sync.meta", "u_core.u_spi_regs.u_req_sync.meta", "u_core.u_spi_slave.u_rsp_sync.meta", "u_core.u_fill_sync.meta"]
reason = "single bits: the host error toggle, the SPI request and answer toggles and the TDM fill level"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_core.u_spi_regs.u_fill_end_sync.meta"]
reason = "the TDM fill level again, for STATUS.FILL_END: its own synchronizer and edge register on fill_crossing_rst_n, which rst_n and a TDM reset assert and a core reset does not"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_core.u_clock_reset.u_host_stop_sync.u_sync.meta", "u_core.u_clock_reset.u_tdm_stop_sync.u_sync.meta", "u_core.u_clock_reset.u_host_stopped_sync.meta"]
reason = "the host and TDM stops into host_clk and tdm_clk, which stop host_ready and the highways on their own clocks before a soft reset clears their domain, and the host stop seen back on core_clk, which a core reset waits for"

[[crossing]]
scheme = "qualified"
from = ["*spi_req_write*", "*spi_req_record*", "*spi_req_addr*", "*spi_req_data*"]
reason = "SPI request fields, held by the slave from the request toggle until the next request and taken by the core after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.rsp_byte", "u_core.u_spi_regs.rsp_record", "u_core.u_loader.spi_rd_data"]
to = ["u_core.u_spi_slave.shift_out"]
reason = "SPI read data, held by the core from before the answer toggle and loaded by the slave only while the synchronized toggle matches"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_fifo.store"]
to = ["u_core.u_host_fifo.rd_data"]
reason = "host FIFO words, written on host_clk and copied on core_clk only after the synchronized write pointer shows them"

# scan: the chain from the SPI domain into a lane's sub-chain
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_lockup_*", "u_core.u_spi_slave.shift_out[*]"]
to = ["u_core.gen_lane[*].u_lane.scan_in"]
reason = "a lane takes scan_in only while scan_en is high, in shift, where test_clk clocks every domain; the lockup latch or the falling-edge SPI shift register holds the bit for half a period. In function scan_en is low and the lane's scan flops take their D inputs"

# resets
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_core.u_spi_slave.phase", "u_core.u_spi_slave.op", "u_core.u_spi_slave.bit_count", "u_core.u_spi_slave.shift_in", "u_core.u_spi_slave.next_addr", "u_core.u_spi_slave.byte_index", "u_core.u_spi_slave.shift_out", "spi_miso_core"]
reason = "rst_n and spi_cs_n hold the SPI shift registers in reset, and spi_cs_n falling releases them half a period before the first rising edge, which the SDC times as a recovery check. When rst_n rises inside a transfer, spi_sclk is low but may rise at any time after, so these registers can leave reset against it. What they then decode is thrown away: spi_started, which spi_cs_n alone clears, stays set from that transfer, so the crossing registers stay in reset until the next transfer, no request reaches the core and no answer is counted, and shift_out loads only zeros"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core.u_clock_reset.u_core_sync.*"]
to = ["u_core.u_clock_reset.spi_armed", "u_core.u_clock_reset.spi_crossing_released"]
reason = "the core reset clears spi_armed and spi_crossing_released, which release the SPI crossing registers on spi_sclk. spi_armed can only take a 1 at the first rising edge of a transfer, where a core release may leave it metastable, and spi_crossing_released samples it a period later. Elsewhere both flops have their reset value at their D inputs, so the release needs no recovery margin"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core.u_clock_reset.u_por_sync.u_sync.sync_out"]
to = ["u_core.u_clock_reset.spi_armed", "u_core.u_clock_reset.spi_crossing_released"]
reason = "the power-on reset, released on core_clk, is part of the core reset that clears spi_armed and spi_crossing_released. Its release meets them as the core reset's does: only spi_armed can take a 1, at a transfer's first rising edge, and spi_crossing_released samples it a period later"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "the chip reset asserts asynchronously and is released through each domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["*"]
to = ["u_core.u_clock_reset.u_host_sync.*", "u_core.u_clock_reset.u_tdm_sync.*"]
reason = "the soft host and TDM resets from the core clear the host and TDM reset synchronizers asynchronously, which release them on their own clocks"

# scan, which the RTL declares but the flow stitches
[[inserted]]
hold = { scan_en = 0, "lane/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the four chains after placement, through the lanes' own sub-chains, whose scan_in pins the RTL ties low and which a lane reads only while scan_en is high"

# the scan chains' lockup latches, where a chain passes from one clock domain
# to the next (doc/scan.rst)
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while test_clk is low; they hold each bit for half a period where a chain changes clock domain"

# the output pads drive the board: its 10 pF load lies above the pads' own
# Liberty limit but inside their delay tables
[[timing.macro_pin]]
name = ["u_pad_host_ready/pad", "u_pad_irq/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad", "u_pad_tdm_hwy_*/pad"]
reason = "the board's 10 pF load on each output pad, which the SDC sets; the pads' tables reach beyond it"

# the kit's memories
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# the pad cells' Liberty at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the hardened lane, placed LANES times: ECO 1's lane (eco/lane_diodes.tcl),
# views from the lane's own flow
[[macro]]
name = "lane"
lef = "build/eco1/lane/results/ihp-sg13g2/lane/base/lane.lef"
gds = "build/eco1/lane/results/ihp-sg13g2/lane/base/6_final.gds"
lib = { slow = "build/eco1/lane/results/ihp-sg13g2/lane/base/lane_slow.lib", typical = "build/eco1/lane/results/ihp-sg13g2/lane/base/lane_typ.lib", fast = "build/eco1/lane/results/ihp-sg13g2/lane/base/lane_fast.lib" }

# White-box checkers that the pins cannot stand in for: lane 0's low-count
# clock gate opens only while its encoder holds a frame (mutant 0). Sign-off
# refuses a bind in the main bench, and an extra bench does not count at a
# release.
[[extra_bench]]
top = "oleander_tb"
files = ["build/eco1/src/tb/host_driver.sv", "build/eco1/src/tb/spi_master.sv", "build/eco1/src/tb/highway_checker.sv", "build/eco1/src/tb/oleander_tb.sv", "build/eco1/src/tb/gate_checks.sv"]
plusargs = ["+test=testmode"]

# What ECO 1 leaves as release 1.1 built it. The new registers are new sinks
# of the core clock tree's leaves, and the filler cells under the new cells
# give way to them.
[frozen]
start = "$work/results/ihp-sg13g2/oleander/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
except = ["u_core.u_clock_reset.u_fill_crossing_sync.u_sync.meta$_DFF_PN0_", "u_core.u_clock_reset.u_fill_crossing_sync.u_sync.sync_out$_DFF_PN0_", "u_core.u_spi_regs.u_fill_end_sync.meta$_DFF_PN0_", "u_core.u_spi_regs.u_fill_end_sync.sync_out$_DFF_PN0_", "u_core.u_spi_regs.fill_end_last$_DFF_PN0_", "u_core.u_spi_regs.fill_end$_DFFE_PN0P_", "u_core.u_spi_regs.fill_irq_en$_DFFE_PN0P_", "u_core.u_clock_reset.core_stop$_DFF_PN0_", "u_core.u_clock_reset.drain_long$_DFF_PN0_", "u_core.u_clock_reset.u_host_stopped_sync.meta$_DFF_PN0_", "u_core.u_clock_reset.u_host_stopped_sync.sync_out$_DFF_PN0_", "u_core.u_clock_reset.host_stopping$_DFF_PN0_", "u_core.u_clock_reset.host_late$_DFF_PN0_", "u_core.u_clock_reset.tdm_late$_DFF_PN0_", "u_core.u_clock_reset.u_host_stop_sync.u_sync.meta$_DFF_PN0_", "u_core.u_clock_reset.u_host_stop_sync.u_sync.sync_out$_DFF_PN0_", "u_core.u_clock_reset.host_stopped$_DFF_PN0_", "u_core.u_clock_reset.u_tdm_stop_sync.u_sync.meta$_DFF_PN0_", "u_core.u_clock_reset.u_tdm_stop_sync.u_sync.sync_out$_DFF_PN0_", "u_core.u_spi_slave.rsp_moved$_DFFE_PN0P_", "u_core.eco1_clock_leaf_0", "u_core.eco1_clock_leaf_1", "u_core.eco1_clock_leaf_2", "u_core.eco1_clock_leaf_3", "VDD", "VSS"]
reason = "VDD and VSS change on TopMetal1 and TopMetal2 because the TopMetal2 ring's bands, 12 um wide and 3 um apart at release 1.1, each give up 1 um on the side that faces the other, so that they stand 5 um apart as TM2.bR requires. The 164 TopVia2 arrays from the TopMetal1 ring and straps that no longer fit in the bands are rebuilt with fewer cuts (eco/eco1_ring.tcl), and no other supply shape changes. The other names are the twenty new registers of release 1.2 and four new clock leaves for them. Seventeen registers are sinks of a new leaf buffer beside them, of the size of the leaves around it, on the net one level above those leaves (the leaves near them are full at the fanout limit of 8); the two on tdm_clk and the one on spi_sclk are new sinks of their tree's nearest leaf with room. The registers: ECO 1's seven on core_clk (the fill end crossing's reset synchronizer, the fill end synchronizer and edge register, FILL_END and FILL_IRQ_EN), and the mends' thirteen (on core_clk the host stop request, its seen synchronizer, the drain's stop and second-pass flags and the late parts of the host and TDM pulses; on host_clk the host stop synchronizer and the register at whose edge host_ready falls; on tdm_clk the TDM stop synchronizer; on spi_sclk the answer's echo flag). The leaves eco1_clock_leaf_0 to _2 are on core_clk and _3 on host_clk; no other tree cell or sink changes"

# The estimate (runs/eco1.rst, runs/eco1_mends.rst). Before mends-eco-1 it
# was ECO 1's 20 cells and the mends' 43 with up to four buffers, and up to
# 240 nets routed again; mends-eco-1 added 64 cells and routed 1,367 nets
# again, most of them neighbours that the routers moved, which missed it. The
# second ECO script adds by design four clock leaves, a buf_4 for each group
# of far new sinks, the tree and slew buffers and the antenna diodes, and
# keeps the other nets' wires out of the global route. The bounds are the
# counts of its run mends-eco-4 as sign-off counts them in mends-whole-3
# (84 cells, where the ECO's own list names 86, a difference not traced;
# 413 nets, where the project's own count of changed wires reads 398), which a rebuild must
# repeat: no cell resized, moved or removed. The 804 antenna diodes beside
# the SRAM inputs, which sign-off does not count as cells, put their nets
# among those routed again, and the bound on nets is sign-off's count on
# run abut-eco-1 (abut-whole-1).
[[goal]]
figure = "cells_added"
max = 84

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1222

# Faults of ECO 1's new logic, each planted in the patched copy: the bench
# must fail on every one (the draw of the mutants check may miss the new
# lines)

[[fault]]
patch = "tests/faults/eco1_tdm_clear_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_tdm_clear_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_core_reset_crossing.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_irq_without_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_write_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_no_edge.patch"
fails = "bench"

# Faults of the mends of the SPI release and answer and of the soft resets'
# stops. A drain that ignores the playout writer is not among them: it shows
# at no pin in a zero-delay run (runs/eco1_mends.rst).
[[fault]]
patch = "tests/faults/eco1_spi_start_on_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_answer_parity.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_host_ready_unstopped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_highway_unstopped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_core_reset_no_wait.patch"
fails = "bench"

# Faults of the drain's cut and of RESET_CUT, which a core reset with
# host_clk stopped reaches from the pins
[[fault]]
patch = "tests/faults/eco1_reset_cut_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_cut_first_pass.patch"
fails = "bench"
