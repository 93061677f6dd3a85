# ECO 1: STATUS.FILL_END and CTRL.FILL_IRQ_EN on release 1.1's routed chip.
# Release 1.1's cells stay where they are. The new cells take the sites of
# the filler cells nearest to the logic that they join, and only the nets
# whose pins change are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_eco1_in.odb 5_9_eco1_in.sdc
set ::clock_tree_built 1
source $::env(OLEANDER_SDC)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

source [file join [file dirname [info script]] eco1_procs.tcl]
file delete $reports/5_9_eco1_changes.tsv
eco1_open eco1_fill_

# release 1.1 nets that the change reads
set spi u_core/u_spi_regs
set clocks u_core/u_clock_reset
set write_ctrl_n [wire $spi/_0455_]
set write_status_n [wire $spi/_0338_]
set wdata6_n [wire $spi/_0501_]
set addr_low_ctrl [wire $spi/_0454_]
set addr_low_status [wire $spi/_0337_]
set read_strobe_n [wire $spi/_0485_]
set addr_high_n [wire $spi/_0331_]
set rsp_byte6_next_old [pin_net $spi/rsp_byte\[6\]\$_DFFE_PN0P_ D]
set irq_next_old [pin_net $spi/irq\$_DFF_PN0_ D]
set irq_en [wire $spi/irq_en]
set wdata6 [wire $spi/wdata\[6\]]
set tdm_reset_start [wire u_core/tdm_reset_start]
set tdm_hold_n [wire $clocks/_061_]
set tdm_fill_done [wire u_core/tdm_fill_done]
set tdm_clear_n [pin_net $clocks/u_tdm_sync/u_sync/meta\$_DFF_PN0_ RESET_B]
set test_mode [pin_net $clocks/u_tdm_crossing_sync/_4_ A]
set chip_reset [pin_net $clocks/u_tdm_crossing_sync/_6_ A]
set core_reset [pin_net $spi/irq_en\$_DFFE_PN0P_ RESET_B]
set scan_enable [pin_net $spi/irq_en\$_DFFE_PN0P_ SCE]
set core_leaf [pin_net $spi/irq_en\$_DFFE_PN0P_ CLK]

# fill end crossing reset: rst_n and a TDM reset, bypassed in test mode
set sync u_core/u_clock_reset/u_fill_crossing_sync
set anchor $clocks/u_tdm_crossing_sync/u_sync/meta\$_DFF_PN0_
set tie [add_cell sg13g2_tiehi $sync/u_sync/tie_high [list $anchor]]
set meta [add_cell sg13g2_sdfrbpq_1 $sync/u_sync/meta\$_DFF_PN0_ [list $anchor]]
set released [add_cell sg13g2_sdfrbpq_1 $sync/u_sync/sync_out\$_DFF_PN0_ [list $anchor]]
set bypass [add_cell sg13g2_mux2_1 $sync/bypass [list $anchor]]
join_pin $tie L_HI [add_net $sync/u_sync/high]
join_pin $meta D [wire $sync/u_sync/high]
join_pin $meta RESET_B $tdm_clear_n
join_pin $meta Q [add_net $sync/u_sync/meta]
join_pin $released D [wire $sync/u_sync/meta]
join_pin $released RESET_B $tdm_clear_n
join_pin $released Q [add_net $sync/released]
join_pin $bypass A0 [wire $sync/released]
join_pin $bypass A1 [tree_room $chip_reset [center $bypass]]
join_pin $bypass S $test_mode
set fill_crossing_rst_n [add_net u_core/fill_crossing_rst_n]
join_pin $bypass X $fill_crossing_rst_n

# fill end synchronizer and edge
set anchors [list $spi/irq_en\$_DFFE_PN0P_ $spi/tdm_reset_start\$_DFF_PN0_]
set seen_meta [add_cell sg13g2_sdfrbpq_1 $spi/u_fill_end_sync/meta\$_DFF_PN0_ $anchors]
set seen [add_cell sg13g2_sdfrbpq_1 $spi/u_fill_end_sync/sync_out\$_DFF_PN0_ $anchors]
set last [add_cell sg13g2_sdfrbpq_1 $spi/fill_end_last\$_DFF_PN0_ $anchors]
join_pin $seen_meta D $tdm_fill_done
join_pin $seen_meta Q [add_net $spi/u_fill_end_sync/meta]
join_pin $seen D [wire $spi/u_fill_end_sync/meta]
join_pin $seen Q [add_net $spi/fill_end_seen]
join_pin $last D [wire $spi/fill_end_seen]
join_pin $last Q [add_net $spi/fill_end_last]
foreach flop [list $seen_meta $seen $last] {
  join_pin $flop RESET_B $fill_crossing_rst_n
}

# STATUS bit 6: a TDM reset's clear, then the fill end, then a write of 1
set fill_end [add_cell sg13g2_sdfrbpq_1 $spi/fill_end\$_DFFE_PN0P_ $anchors]
set fill_end_q [add_net $spi/fill_end]
join_pin $fill_end Q $fill_end_q
set event [add_cell sg13g2_nor2b_1 $spi/fill_end_event_gate [list $spi/fill_end_last\$_DFF_PN0_]]
join_pin $event A [wire $spi/fill_end_last]
join_pin $event B_N [wire $spi/fill_end_seen]
join_pin $event Y [add_net $spi/fill_end_event]
set keep [add_cell sg13g2_o21ai_1 $spi/fill_end_keep_n_gate [list $spi/fill_end\$_DFFE_PN0P_]]
join_pin $keep A1 $write_status_n
join_pin $keep A2 $wdata6_n
join_pin $keep B1 $fill_end_q
join_pin $keep Y [add_net $spi/fill_end_keep_n]
set idle [add_cell sg13g2_nor2b_1 $spi/fill_end_idle_gate [list $spi/fill_end\$_DFFE_PN0P_]]
join_pin $idle A [wire $spi/fill_end_event]
join_pin $idle B_N [wire $spi/fill_end_keep_n]
join_pin $idle Y [add_net $spi/fill_end_idle]
set held [add_cell sg13g2_nor2_1 $spi/fill_end_held_gate [list $spi/fill_end\$_DFFE_PN0P_]]
join_pin $held A $tdm_reset_start
join_pin $held B [wire $spi/fill_end_idle]
join_pin $held Y [add_net $spi/fill_end_held]
set next [add_cell sg13g2_and2_1 $spi/fill_end_next_gate [list $spi/fill_end\$_DFFE_PN0P_]]
join_pin $next A $tdm_hold_n
join_pin $next B [wire $spi/fill_end_held]
join_pin $next X [add_net $spi/fill_end_next]
join_pin $fill_end D [wire $spi/fill_end_next]
join_pin $fill_end RESET_B [tree_room $core_reset [center $fill_end]]

# CTRL bit 6
set irq_enable [add_cell sg13g2_sdfrbpq_1 $spi/fill_irq_en\$_DFFE_PN0P_ [list $spi/irq_en\$_DFFE_PN0P_]]
set irq_enable_q [add_net $spi/fill_irq_en]
join_pin $irq_enable Q $irq_enable_q
set irq_enable_mux [add_cell sg13g2_mux2_1 $spi/fill_irq_en_next_gate [list $spi/fill_irq_en\$_DFFE_PN0P_]]
join_pin $irq_enable_mux A0 $wdata6
join_pin $irq_enable_mux A1 $irq_enable_q
join_pin $irq_enable_mux S $write_ctrl_n
join_pin $irq_enable_mux X [add_net $spi/fill_irq_en_next]
join_pin $irq_enable D [wire $spi/fill_irq_en_next]
join_pin $irq_enable RESET_B [tree_room $core_reset [center $irq_enable]]

# irq: FILL_END with both enables
set fill_irq [add_cell sg13g2_nand3_1 $spi/fill_irq_n_gate [list $spi/irq\$_DFF_PN0_]]
join_pin $fill_irq A $irq_en
join_pin $fill_irq B $irq_enable_q
join_pin $fill_irq C $fill_end_q
join_pin $fill_irq Y [add_net $spi/fill_irq_n]
set irq_next [add_cell sg13g2_nand2b_1 $spi/irq_next_gate [list $spi/irq\$_DFF_PN0_]]
join_pin $irq_next A_N $irq_next_old
join_pin $irq_next B [wire $spi/fill_irq_n]
join_pin $irq_next Y [add_net $spi/irq_next]
join_pin $spi/irq\$_DFF_PN0_ D [wire $spi/irq_next]

# read of bits 6 of CTRL and STATUS, added to the answer byte
set select [add_cell sg13g2_a22oi_1 $spi/fill_read_n_gate [list $spi/rsp_byte\[6\]\$_DFFE_PN0P_]]
join_pin $select A1 $addr_low_ctrl
join_pin $select A2 $irq_enable_q
join_pin $select B1 $addr_low_status
join_pin $select B2 $fill_end_q
join_pin $select Y [add_net $spi/fill_read_n]
set read [add_cell sg13g2_nor3_1 $spi/fill_read_gate [list $spi/rsp_byte\[6\]\$_DFFE_PN0P_]]
join_pin $read A [wire $spi/fill_read_n]
join_pin $read B $read_strobe_n
join_pin $read C $addr_high_n
join_pin $read Y [add_net $spi/fill_read]
set answer [add_cell sg13g2_or2_1 $spi/rsp_byte6_next_gate [list $spi/rsp_byte\[6\]\$_DFFE_PN0P_]]
join_pin $answer A $rsp_byte6_next_old
join_pin $answer B [wire $spi/fill_read]
join_pin $answer X [add_net $spi/rsp_byte6_next]
join_pin $spi/rsp_byte\[6\]\$_DFFE_PN0P_ D [wire $spi/rsp_byte6_next]

# Mends of release 1.1: the drain counts the playout writer, a core reset
# waits for host_ready to fall on host_clk, the soft resets stop host_ready
# and the highways on their own clocks before they clear a domain, rst_n
# leaves spi_started alone, and an SPI answer must belong to its own request
set writer u_core/u_writer
set slave u_core/u_spi_slave
set por [pin_net $clocks/core_hold\$_DFFE_PN0P_ RESET_B]
set pad_reset [pin_net $clocks/u_por_sync/u_sync/meta\$_DFF_PN0_ RESET_B]
set not_test [pin_net $clocks/_175_ A1]
set not_reset [pin_net $clocks/_175_ B1]
set host_leaf [pin_net u_core/u_host_if/host_ready\$_DFF_PN0_ CLK]
set tdm_leaf [pin_net u_core/u_tdm/hwy\[0\]\$_DFF_PN1_ CLK]
set spi_leaf [pin_net $slave/req_toggle\$_DFFE_PN0P_ CLK]
set count_low [pin_net $clocks/_143_ A1]
set count_high [pin_net $clocks/_143_ A2]
set draining [pin_net $clocks/_145_ B_N]
set leaving_n [pin_net $clocks/_159_ Y]
set loader_idle [pin_net $clocks/_142_ A]
set dispatcher_idle [pin_net $clocks/_142_ B]

# writer idle: nothing taken, nothing written, no port A write pending
set writer_idle [add_cell sg13g2_nor4_1 $writer/idle_gate [list $writer/taking\$_DFF_PN0_ $writer/writing\$_DFF_PN0_ \
  $writer/port_men\[0\]\$_DFF_PN0_ $writer/port_men\[1\]\$_DFF_PN0_]]
join_pin $writer_idle A [pin_net $writer/taking\$_DFF_PN0_ Q]
join_pin $writer_idle B [pin_net $writer/writing\$_DFF_PN0_ Q]
join_pin $writer_idle C [pin_net $writer/port_men\[0\]\$_DFF_PN0_ Q]
join_pin $writer_idle D [pin_net $writer/port_men\[1\]\$_DFF_PN0_ Q]
join_pin $writer_idle Y [add_net u_core/writer_idle]

# core_stop: set at the drain's end, kept until the reset asserts
set core_stop [add_cell sg13g2_sdfrbpq_1 $clocks/core_stop\$_DFF_PN0_ [list $clocks/core_hold\$_DFFE_PN0P_]]
set core_stop_q [add_net $clocks/core_stop]
join_pin $core_stop Q $core_stop_q
set busy_n [add_cell sg13g2_nand3_1 $clocks/drain_busy_gate [list $clocks/_142_]]
join_pin $busy_n A $loader_idle
join_pin $busy_n B $dispatcher_idle
join_pin $busy_n C [wire u_core/writer_idle]
join_pin $busy_n Y [add_net $clocks/drain_busy]
set ready [add_cell sg13g2_a21oi_1 $clocks/drain_ready_gate [list $clocks/_143_]]
join_pin $ready A1 $count_low
join_pin $ready A2 $count_high
join_pin $ready B1 [wire $clocks/drain_busy]
join_pin $ready Y [add_net $clocks/drain_ready]
set done_n [add_cell sg13g2_nand2_1 $clocks/drain_done_n_gate [list $clocks/_145_]]
join_pin $done_n A [wire $clocks/drain_ready]
join_pin $done_n B $draining
join_pin $done_n Y [add_net $clocks/drain_done_n]
set keep_n [add_cell sg13g2_nand2b_1 $clocks/core_stop_keep_n_gate [list $clocks/_159_]]
join_pin $keep_n A_N $leaving_n
join_pin $keep_n B $core_stop_q
join_pin $keep_n Y [add_net $clocks/core_stop_keep_n]
set stop_next [add_cell sg13g2_nand2_1 $clocks/core_stop_next_gate [list $clocks/core_hold\$_DFFE_PN0P_]]
join_pin $stop_next A [wire $clocks/drain_done_n]
join_pin $stop_next B [wire $clocks/core_stop_keep_n]
join_pin $stop_next Y [add_net $clocks/core_stop_next]
join_pin $core_stop D [wire $clocks/core_stop_next]
join_pin $core_stop RESET_B [tree_room $por [center $core_stop]]

# host stop seen on core_clk
set stopped_meta [add_cell sg13g2_sdfrbpq_1 $clocks/u_host_stopped_sync/meta\$_DFF_PN0_ [list $clocks/core_hold\$_DFFE_PN0P_]]
set stopped_seen [add_cell sg13g2_sdfrbpq_1 $clocks/u_host_stopped_sync/sync_out\$_DFF_PN0_ [list $clocks/core_hold\$_DFFE_PN0P_]]
join_pin $stopped_meta Q [add_net $clocks/u_host_stopped_sync/meta]
join_pin $stopped_seen D [wire $clocks/u_host_stopped_sync/meta]
join_pin $stopped_seen Q [add_net $clocks/host_stopped_seen]
foreach flop [list $stopped_meta $stopped_seen] {
  join_pin $flop RESET_B [tree_room $por [center $flop]]
}

# the old drain condition now reads the stop, with the dispatcher's place
# beside the stop's registers, so that one net runs to the dispatcher's place
set stop_done [add_cell sg13g2_and2_1 $clocks/stop_seen_gate [list $clocks/core_hold\$_DFFE_PN0P_]]
join_pin $stop_done A $core_stop_q
join_pin $stop_done B [wire $clocks/host_stopped_seen]
join_pin $stop_done X [add_net $clocks/stop_seen]
join_pin $clocks/_142_ B [wire $clocks/stop_seen]

# the drain cut on the count's second pass, 4,096 cycles into the drain
set count_end_n [pin_net $clocks/_136_ Y]
set draining_on [pin_net $clocks/_159_ B]
set drain_long [add_cell sg13g2_sdfrbpq_1 $clocks/drain_long\$_DFF_PN0_ [list $clocks/_159_]]
set drain_long_q [add_net $clocks/drain_long]
join_pin $drain_long Q $drain_long_q
set long_or [add_cell sg13g2_nand2b_1 $clocks/drain_long_or_gate [list $clocks/_159_]]
join_pin $long_or A_N $drain_long_q
join_pin $long_or B $count_end_n
join_pin $long_or Y [add_net $clocks/drain_long_or]
set long_next [add_cell sg13g2_and2_1 $clocks/drain_long_next_gate [list $clocks/_159_]]
join_pin $long_next A $draining_on
join_pin $long_next B [wire $clocks/drain_long_or]
join_pin $long_next X [add_net $clocks/drain_long_next]
join_pin $drain_long D [wire $clocks/drain_long_next]
join_pin $drain_long RESET_B [tree_room $por [center $drain_long]]
set cut_n [add_cell sg13g2_nand2b_1 $clocks/drain_cut_n_gate [list $clocks/_159_ $clocks/_231_]]
join_pin $cut_n A_N $count_end_n
join_pin $cut_n B $drain_long_q
join_pin $cut_n Y [add_net $clocks/drain_cut_n]
join_pin $clocks/_159_ A [wire $clocks/drain_cut_n]
join_pin $clocks/_231_ A_N [wire $clocks/drain_cut_n]

# the core is held 14 cycles: the reset ends at count 13
set count_nand [add_cell sg13g2_nand3_1 $clocks/count_13_n_gate [list $clocks/_160_]]
join_pin $count_nand A [pin_net $clocks/core_count\[3\]\$_DFF_PN0_ Q]
join_pin $count_nand B [pin_net $clocks/core_count\[2\]\$_DFF_PN0_ Q]
join_pin $count_nand C [pin_net $clocks/core_count\[0\]\$_DFF_PN0_ Q]
join_pin $count_nand Y [add_net $clocks/count_13_n]
set count_13 [add_cell sg13g2_nor2_1 $clocks/count_13_gate [list $clocks/_160_ $clocks/_221_]]
join_pin $count_13 A [wire $clocks/count_13_n]
join_pin $count_13 B [pin_net $clocks/core_count\[1\]\$_DFF_PN0_ Q]
join_pin $count_13 Y [add_net $clocks/count_13]
join_pin $clocks/_160_ B [wire $clocks/count_13]
join_pin $clocks/_221_ C [wire $clocks/count_13]

# count bits 3 to 1 no longer wrap to 0 at the reset's end, so clear them there
set count_clear [add_cell sg13g2_nand2b_1 $clocks/count_clear_gate [list $clocks/_169_]]
join_pin $count_clear A_N [pin_net $clocks/_146_ Y]
join_pin $count_clear B [pin_net $clocks/_221_ Y]
join_pin $count_clear Y [add_net $clocks/count_clear]
foreach gate {_167_ _169_ _171_} {
  join_pin $clocks/$gate B [wire $clocks/count_clear]
}

# host and TDM stop requests and the late parts of their pulses
set host_busy [pin_net $clocks/host_reset_busy\$_DFF_PN0_ Q]
set tdm_busy [pin_net $clocks/tdm_reset_busy\$_DFF_PN0_ Q]
set stopping [add_cell sg13g2_sdfrbpq_1 $clocks/host_stopping\$_DFF_PN0_ [list $clocks/host_reset_busy\$_DFF_PN0_]]
set stopping_or [add_cell sg13g2_or3_1 $clocks/host_stopping_next_gate [list $clocks/host_reset_busy\$_DFF_PN0_]]
join_pin $stopping_or A $core_stop_q
join_pin $stopping_or B [pin_net $clocks/core_hold\$_DFFE_PN0P_ Q]
join_pin $stopping_or C $host_busy
join_pin $stopping_or X [add_net $clocks/host_stopping_next]
join_pin $stopping D [wire $clocks/host_stopping_next]
join_pin $stopping Q [add_net $clocks/host_stopping]
set host_late [add_cell sg13g2_sdfrbpq_1 $clocks/host_late\$_DFF_PN0_ [list $clocks/host_count\[4\]\$_DFFE_PN0P_]]
set host_late_and [add_cell sg13g2_and3_1 $clocks/host_late_next_gate [list $clocks/host_count\[4\]\$_DFFE_PN0P_]]
join_pin $host_late_and A $host_busy
join_pin $host_late_and B [pin_net $clocks/host_count\[4\]\$_DFFE_PN0P_ Q]
join_pin $host_late_and C [pin_net $clocks/host_count\[3\]\$_DFFE_PN0P_ Q]
join_pin $host_late_and X [add_net $clocks/host_late_next]
join_pin $host_late D [wire $clocks/host_late_next]
join_pin $host_late Q [add_net $clocks/host_late]
join_pin $clocks/_179_ A2 [wire $clocks/host_late]
set tdm_late [add_cell sg13g2_sdfrbpq_1 $clocks/tdm_late\$_DFF_PN0_ [list $clocks/tdm_count\[5\]\$_DFFE_PN0P_]]
set tdm_late_and [add_cell sg13g2_and4_1 $clocks/tdm_late_next_gate [list $clocks/tdm_count\[5\]\$_DFFE_PN0P_]]
join_pin $tdm_late_and A [tree_room $tdm_busy [center $tdm_late_and]]
join_pin $tdm_late_and B [pin_net $clocks/tdm_count\[5\]\$_DFFE_PN0P_ Q]
join_pin $tdm_late_and C [pin_net $clocks/tdm_count\[4\]\$_DFFE_PN0P_ Q]
join_pin $tdm_late_and D [pin_net $clocks/tdm_count\[3\]\$_DFFE_PN0P_ Q]
join_pin $tdm_late_and X [add_net $clocks/tdm_late_next]
join_pin $tdm_late D [wire $clocks/tdm_late_next]
join_pin $tdm_late Q [add_net $clocks/tdm_late]
foreach flop [list $stopping $host_late $tdm_late] {
  join_pin $flop RESET_B [tree_room $por [center $flop]]
}

# the TDM domain is cleared only in the late part
set tdm_sync $clocks/u_tdm_sync/u_sync
set tdm_clear [add_cell sg13g2_a21oi_1 $clocks/tdm_clear_gate [list $tdm_sync/meta\$_DFF_PN0_ $tdm_sync/sync_out\$_DFF_PN0_]]
join_pin $tdm_clear A1 $not_test
join_pin $tdm_clear A2 [wire $clocks/tdm_late]
join_pin $tdm_clear B1 $not_reset
join_pin $tdm_clear Y [add_net $clocks/tdm_clear_n]
join_pin $tdm_sync/meta\$_DFF_PN0_ RESET_B [wire $clocks/tdm_clear_n]
join_pin $tdm_sync/sync_out\$_DFF_PN0_ RESET_B [wire $clocks/tdm_clear_n]

# host stop on host_clk, and the register whose edge host_ready falls at
set host_ready_flop u_core/u_host_if/host_ready\$_DFF_PN0_
set host_stop $clocks/u_host_stop_sync
set host_stop_in [add_cell sg13g2_inv_1 $host_stop/stop_n_gate [list $host_ready_flop]]
join_pin $host_stop_in A [wire $clocks/host_stopping]
join_pin $host_stop_in Y [add_net $host_stop/stop_n]
set host_meta [add_cell sg13g2_sdfrbpq_1 $host_stop/u_sync/meta\$_DFF_PN0_ [list $host_ready_flop]]
set host_running [add_cell sg13g2_sdfrbpq_1 $host_stop/u_sync/sync_out\$_DFF_PN0_ [list $host_ready_flop]]
join_pin $host_meta D [wire $host_stop/stop_n]
join_pin $host_meta Q [add_net $host_stop/u_sync/meta]
join_pin $host_running D [wire $host_stop/u_sync/meta]
join_pin $host_running Q [add_net $host_stop/running]
set host_bypass [add_cell sg13g2_mux2_1 $host_stop/bypass [list $host_ready_flop]]
join_pin $host_bypass A0 [wire $host_stop/running]
join_pin $host_bypass A1 [tree_room $chip_reset [center $host_bypass]]
join_pin $host_bypass S $test_mode
join_pin $host_bypass X [add_net u_core/host_stop_n]
set host_stopped [add_cell sg13g2_sdfrbpq_1 $clocks/host_stopped\$_DFF_PN0_ [list $host_ready_flop]]
set host_stopped_in [add_cell sg13g2_inv_1 $clocks/host_stopped_next_gate [list $host_ready_flop]]
join_pin $host_stopped_in A [wire u_core/host_stop_n]
join_pin $host_stopped_in Y [add_net $clocks/host_stopped_next]
join_pin $host_stopped D [wire $clocks/host_stopped_next]
join_pin $host_stopped Q [add_net $clocks/host_stopped]
join_pin $stopped_meta D [wire $clocks/host_stopped]
set ready_gate [add_cell sg13g2_and2_1 u_core/u_host_if/host_ready_next_gate [list $host_ready_flop]]
join_pin $ready_gate A [pin_net $host_ready_flop D]
join_pin $ready_gate B [wire u_core/host_stop_n]
join_pin $ready_gate X [add_net u_core/u_host_if/host_ready_next]
join_pin $host_ready_flop D [wire u_core/u_host_if/host_ready_next]
foreach flop [list $host_meta $host_running $host_stopped] {
  join_pin $flop RESET_B [tree_room $pad_reset [center $flop]]
}

# TDM stop on tdm_clk: each highway's register sends idle from the next edge
set tdm_stop $clocks/u_tdm_stop_sync
set highway_flops {}
foreach h {0 1 2 3} { lappend highway_flops u_core/u_tdm/hwy\[$h\]\$_DFF_PN1_ }
set tdm_meta [add_cell sg13g2_sdfrbpq_1 $tdm_stop/u_sync/meta\$_DFF_PN0_ $highway_flops]
set tdm_running [add_cell sg13g2_sdfrbpq_1 $tdm_stop/u_sync/sync_out\$_DFF_PN0_ $highway_flops]
join_pin $tdm_meta D $tdm_hold_n
join_pin $tdm_meta Q [add_net $tdm_stop/u_sync/meta]
join_pin $tdm_running D [wire $tdm_stop/u_sync/meta]
join_pin $tdm_running Q [add_net $tdm_stop/running]
set tdm_bypass [add_cell sg13g2_mux2_1 $tdm_stop/bypass $highway_flops]
join_pin $tdm_bypass A0 [wire $tdm_stop/running]
join_pin $tdm_bypass A1 [tree_room $chip_reset [center $tdm_bypass]]
join_pin $tdm_bypass S $test_mode
join_pin $tdm_bypass X [add_net u_core/tdm_stop_n]
foreach flop [list $tdm_meta $tdm_running] {
  join_pin $flop RESET_B [tree_room $pad_reset [center $flop]]
}
# the register holds the inverted bit, so idle is a 0 at D
foreach h {0 1 2 3} flop $highway_flops {
  set gate [add_cell sg13g2_and2_1 u_core/u_tdm/hwy_stop_${h}_gate [list $flop]]
  join_pin $gate A [pin_net $flop D]
  join_pin $gate B [wire u_core/tdm_stop_n]
  join_pin $gate X [add_net u_core/u_tdm/hwy_stop_${h}]
  join_pin $flop D [wire u_core/u_tdm/hwy_stop_${h}]
}

# spi_started: spi_cs_n alone, rst_n in test mode
set start_reset [add_cell sg13g2_o21ai_1 $clocks/spi_start_reset_gate [list $clocks/spi_started\$_DFF_PN0_]]
join_pin $start_reset A1 [pin_net $clocks/_185_ A]
join_pin $start_reset A2 [pin_net $clocks/_182_ A2]
join_pin $start_reset B1 [pin_net $clocks/_185_ Y]
join_pin $start_reset Y [add_net $clocks/spi_start_rst_n]
join_pin $clocks/spi_started\$_DFF_PN0_ RESET_B [wire $clocks/spi_start_rst_n]

# SPI answer: the echo must have moved off the request's toggle first
set matched [pin_net $slave/_361_ Y]
set moved [add_cell sg13g2_sdfrbpq_1 $slave/rsp_moved\$_DFFE_PN0P_ [list $slave/_361_ $slave/req_toggle\$_DFFE_PN0P_]]
set moved_q [add_net $slave/rsp_moved]
join_pin $moved Q $moved_q
set moved_keep [add_cell sg13g2_nand2b_1 $slave/rsp_moved_keep_gate [list $slave/_361_]]
join_pin $moved_keep A_N $moved_q
join_pin $moved_keep B $matched
join_pin $moved_keep Y [add_net $slave/rsp_moved_keep]
set moved_next [add_cell sg13g2_nor2b_1 $slave/rsp_moved_next_gate [list $slave/_361_]]
join_pin $moved_next A [tree_copy [pin_net $slave/_578_ B] [center $moved_next]]
join_pin $moved_next B_N [wire $slave/rsp_moved_keep]
join_pin $moved_next Y [add_net $slave/rsp_moved_next]
join_pin $moved D [wire $slave/rsp_moved_next]
join_pin $moved RESET_B [tree_room [pin_net $slave/req_toggle\$_DFFE_PN0P_ RESET_B] [center $moved]]
set answered [add_cell sg13g2_and2_1 $slave/answered_gate [list $slave/_362_]]
join_pin $answered A $moved_q
join_pin $answered B $matched
join_pin $answered X [add_net $slave/answered]
join_pin $slave/_362_ B [wire $slave/answered]

# Clocks: the new registers of each place get a new leaf of their clock's
# tree beside them, since the leaves near them are full. The two on tdm_clk
# take a leaf with room within 30 um, and the one on spi_sclk the leaf with
# room 130 um away, since no net above the SPI leaves has room.
set core_flops [list $meta $released $seen_meta $seen $last $fill_end $irq_enable \
  $core_stop $drain_long $stopped_meta $stopped_seen $stopping $host_late $tdm_late]
clock_leaf [list $meta $released $core_stop $drain_long $stopped_meta $stopped_seen] $core_leaf u_core/eco1_clock_leaf_0
clock_leaf [list $stopping $host_late $tdm_late] $core_leaf u_core/eco1_clock_leaf_1
clock_leaf [list $seen_meta $seen $last $fill_end $irq_enable] $core_leaf u_core/eco1_clock_leaf_2
clock_leaf [list $host_meta $host_running $host_stopped] $host_leaf u_core/eco1_clock_leaf_3
foreach flop [list $tdm_meta $tdm_running] {
  join_pin $flop CLK [tree_copy $tdm_leaf [center $flop] clock]
}
join_pin $moved CLK [tree_copy $spi_leaf [center $moved] clock]
set flops [concat $core_flops [list $host_meta $host_running $host_stopped $tdm_meta $tdm_running $moved]]
foreach flop $flops {
  join_pin $flop SCE [tree_room $scan_enable [center $flop]]
}

# Each group joins the chain after the nearest flop on the core clock whose
# successor is on the core clock too. The successor's scan input net, with
# any shift hold delay on it, moves to the group's first flop.
set order_in [open $results/5_9_scan_order_in.txt]
set order_lines [split [string trimright [read $order_in] "\n"] "\n"]
close $order_in

# A chain position suits a group when both flops around it have the group's
# clock root, so that the chain passes no domain boundary there.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  while 1 {
    set source [driver $net]
    if {$source eq "NULL"} break
    set master [[$source getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} break
    set net [pin_net [$source getInst] A]
  }
  return [$net getName]
}

proc same_clock {name root} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { return 0 }
  return [expr {[clock_root $inst] eq $root}]
}

proc stitch {group} {
  lassign [center [lindex $group 0]] px py
  set root [clock_root [lindex $group 0]]
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $::order_lines] - 1} {incr index} {
    lassign [lindex $::order_lines $index] kind name edge
    lassign [lindex $::order_lines [expr {$index + 1}]] next_kind next_name next_edge
    if {$kind ne "flop" || $next_kind ne "flop" || $edge ne "rise" || $next_edge ne "rise"} continue
    if {![same_clock $name $root] || ![same_clock $next_name $root]} continue
    lassign [center [cell $name]] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} { error "ECO: no chain position for [[lindex $group 0] getName]" }
  set after [lindex [lindex $::order_lines $best] 1]
  set before [lindex [lindex $::order_lines [expr {$best + 1}]] 1]
  set scan_in [pin_net $before SCD]
  join_pin [lindex $group 0] SCD $scan_in
  for {set index 1} {$index < [llength $group]} {incr index} {
    join_pin [lindex $group $index] SCD [pin_net [lindex $group [expr {$index - 1}]] Q]
  }
  join_pin $before SCD [pin_net [lindex $group end] Q]
  puts "ECO: [llength $group] flops join the chain between $after and $before"

  # scan order: the group after its place, and the chain one longer for each
  set lines [lrange $::order_lines 0 $best]
  foreach flop $group { lappend lines "flop [$flop getName] rise" }
  lappend lines {*}[lrange $::order_lines [expr {$best + 1}] end]
  for {set index $best} {$index >= 0} {incr index -1} {
    set line [lindex $lines $index]
    if {[lindex $line 0] eq "chain"} {
      lset lines $index 4 [expr {[lindex $line 4] + [llength $group]}]
      break
    }
  }
  set ::order_lines $lines
}

stitch [list $meta $released]
stitch [list $seen_meta $seen $last $fill_end $irq_enable]
stitch [list $core_stop $drain_long $stopped_meta $stopped_seen $stopping $host_late $tdm_late]
stitch [list $host_meta $host_running $host_stopped]
stitch [list $tdm_meta $tdm_running]
stitch [list $moved]
set order_out [open $reports/scan_order.txt w]
puts $order_out [join $order_lines "\n"]
close $order_out

# long new wires get a strong driver, and no net goes over the fanout limit
drive_far
check_fanout

# the TopMetal2 ring's bands 5 um apart, and antenna diodes beside the
# SRAMs' inputs
source [file join [file dirname [info script]] eco1_ring.tcl]
source [file join [file dirname [info script]] eco1_diodes.tcl]

eco1_close eco1
orfs_write_db $results/5_9_eco1_route.odb
orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc
