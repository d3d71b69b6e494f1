set_thread_count $::env(FLOW_THREADS)

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size from cell and macro area
# flops that scan will replace count at their scan twin's area, so that the
# size holds for the first placement after scan insertion
source $::env(FLOW_DIR)/scan_map.tcl
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set twin_area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    set area $twin_area
  }
  set cell_area [expr {$cell_area + $area}]
}

set grid $::env(SITE_GRID)
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
if {$::env(CORE_SIDE) eq "auto"} {
  set side [expr {sqrt(($cell_area + $macro_area) / $target)}]
  set core_side [expr {max(round($side / $grid), ceil($::env(CORE_SIDE_MIN) / $grid)) * $grid}]
} else {
  set core_side $::env(CORE_SIDE)
}
set core_offset [expr {ceil(($::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) + $::env(CORE_TO_PAD)) / $grid) * $grid}]
set die_side [expr {$core_side + 2 * $core_offset}]
puts [format "floorplan: cells %.0f um2 (scan adds %.0f), macros %.0f um2" $cell_area $scan_area $macro_area]
puts [format "floorplan: core %.2f um square, die %.2f um, utilization %.1f%%" $core_side $die_side [expr {100.0 * ($cell_area + $macro_area) / ($core_side * $core_side)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_offset $core_offset [expr {$core_offset + $core_side}] [expr {$core_offset + $core_side}]] \
  -site $::env(PLACE_SITE)

# routing tracks
# the signal layers take the site width across and a ninth of the row height
# down from the die corner, because the kit's own tracks miss the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows
make_fake_io_site -name pad_site -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name pad_corner_site -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites \
  -horizontal_site pad_site \
  -vertical_site pad_site \
  -corner_site pad_corner_site \
  -offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]

# pad order, west to east and south to north
set pads(IO_NORTH) {
  u_pad_tck u_pad_tms u_pad_tdi u_pad_tdo u_pad_vdd_n0 u_pad_vss_n0
  u_pad_trst_n u_pad_test_mode u_pad_iovdd_n u_pad_iovss_n u_pad_scan_en u_pad_spi_sclk
  u_pad_vdd_n1 u_pad_vss_n1 u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso u_pad_irq
}
set pads(IO_SOUTH) {
  u_pad_rst_n u_pad_vdd_s0 u_pad_vss_s0 u_pad_iovdd_s
  u_pad_clk u_pad_iovss_s u_pad_vdd_s1 u_pad_vss_s1
}
set pads(IO_EAST) {
  u_pad_res_data_0 u_pad_res_data_1 u_pad_res_data_2 u_pad_res_data_3
  u_pad_res_data_4 u_pad_res_data_5 u_pad_res_data_6 u_pad_res_data_7
  u_pad_iovdd_e u_pad_vdd_e u_pad_res_clk u_pad_res_valid u_pad_vss_e u_pad_iovss_e
  u_pad_res_data_8 u_pad_res_data_9 u_pad_res_data_10 u_pad_res_data_11
  u_pad_res_data_12 u_pad_res_data_13 u_pad_res_data_14 u_pad_res_data_15
}
set pads(IO_WEST) {
  u_pad_smp_q_0 u_pad_smp_q_1 u_pad_smp_q_2 u_pad_smp_q_3
  u_pad_smp_q_4 u_pad_smp_q_5 u_pad_smp_q_6 u_pad_smp_q_7
  u_pad_iovdd_w u_pad_vdd_w u_pad_smp_clk u_pad_smp_valid u_pad_smp_first u_pad_vss_w u_pad_iovss_w
  u_pad_smp_i_0 u_pad_smp_i_1 u_pad_smp_i_2 u_pad_smp_i_3
  u_pad_smp_i_4 u_pad_smp_i_5 u_pad_smp_i_6 u_pad_smp_i_7
}

# pads that synthesis dropped
# an input pad whose core side nothing reads yet (scan_en before scan
# insertion) is made again from its port
set listed 0
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  foreach name $pads($row) {
    if {[$block findInst $name] ne "NULL"} {
      continue
    }
    set port [regsub {_([0-9]+)$} [string range $name 6 end] {[\1]}]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      error "floorplan: pad $name is not in the netlist"
    }
    if {[$bterm getNet] eq "NULL"} {
      $bterm connect [odb::dbNet_create $block $port]
    }
    set pad [odb::dbInst_create $block [$db findMaster sg13g2_IOPadIn] $name]
    [$pad findITerm pad] connect [$bterm getNet]
    [$pad findITerm p2c] connect [odb::dbNet_create $block "core_$port"]
    puts "floorplan: pad $name made again for port $port"
  }
  incr listed [llength $pads($row)]
}
set in_netlist 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [[$inst getMaster] getType] ne "PAD_SPACER"} {
    incr in_netlist
  }
}
if {$listed != $in_netlist} {
  error "floorplan: $listed pads placed but the netlist holds $in_netlist"
}

# pads at the middle of equal shares of each side, so that every pair of
# neighbours keeps an I/O filler between them
set pad_width 80.0
set side_start [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set side_length [expr {$die_side - 2 * $side_start}]
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  set count [llength $pads($row)]
  set pitch [expr {$side_length / $count}]
  if {$pitch < $pad_width + $::env(IO_PAD_SPACING)} {
    error "floorplan: $count pads do not fit on $row"
  }
  set index 0
  foreach name $pads($row) {
    set location [expr {$side_start + ($index + 0.5) * $pitch - $pad_width / 2}]
    place_pad -row $row -location [expr {floor($location)}] $name
    incr index
  }
}

place_corners $::env(IO_CORNER)
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment

# bond pads outside the pad cells
set bond_offset [expr {($pad_width - $::env(IO_BONDPAD_SIZE)) / 2}]
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list $bond_offset [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]] u_pad_*
place_io_terminals u_pad_*/pad
remove_io_rows

# port pins go down to the pad pin's shape on the top signal layer, because
# the pads reach TopMetal2 and no signal may be pinned above Metal5
set pin_layer [[$db getTech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
  set rects {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  foreach rect $rects {
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    odb::dbBox_create $bpin $pin_layer {*}$rect
  }
}

global_connect

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
