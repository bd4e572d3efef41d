# lirone_pri planted faults

source flow/common.tcl
set final_db [file join [file dirname $stage_dir] final lirone_pri.odb]
set placed_db $stage_dir/3_3_place.odb
set fault $::env(FAULT)
puts "Planting $fault"

# Move a pin onto another net. Spare cells and their nets may be dont_touch, which makes
# odb ignore the move, so the flags are lifted for it and put back.
proc move_pin {iterm net} {
  set objects [list [$iterm getInst] $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
  }
  set flags [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $objects flag $flags {
    $object setDoNotTouch $flag
  }
  if {[$iterm getNet] ne $net} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] did not move to [$net getName]"
  }
}

switch $fault {
  stray_buffer {
    # Hang a buffer on the write-back net of lane 0's bank A, bit 0, which the flow keeps dont_touch
    read_db $final_db
    set bank [lindex [macros_of fakeregfile_128x64] 0]
    set net [[$bank findITerm {wdata_in[0]}] getNet]
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] stray_buffer]
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    $net setDoNotTouch 1
    puts "Added stray_buffer on [$net getName] of [plain_name $bank]"
    write_db $final_db
  }
  short_lead {
    # Clock lane 0's bank A from the leaf net of its own read register, which leaves it no lead
    read_db $final_db
    set bank [lindex [macros_of fakeregfile_128x64] 0]
    foreach iterm [[[$bank findITerm {rdata_out[0]}] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} {
        set register [$iterm getInst]
      }
    }
    set net [[$register findITerm CLK] getNet]
    foreach pin {rclk wclk} {
      set iterm [$bank findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    puts "Moved the clock pins of [plain_name $bank] to [$net getName], the clock of [plain_name $register]"
    write_db $final_db
  }
  slvt_cells {
    # Swap every LVT cell that has an SLVT twin
    read_db $final_db
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regsub {_75t_L$} [[$inst getMaster] getName] _75t_SL twin]} {
        set master [[ord::get_db] findMaster $twin]
        if {$master ne "NULL"} {
          $inst swapMaster $master
          incr swapped
        }
      }
    }
    puts "Swapped $swapped cells to SLVT"
    write_db $final_db
  }
  north_dump_pin {
    # Move the dump_valid pin from the south edge to the north edge, above its place
    read_db $placed_db
    set box [[lindex [[[ord::get_db_block] findBTerm dump_valid] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [dbu]}]
    set height [expr {[[[ord::get_db_block] getDieArea] yMax] / double([dbu])}]
    place_pin -pin_name dump_valid -layer M5 -location [list $x $height] -pin_size {0.024 0.24} -force_to_die_boundary
    puts "Moved dump_valid to the north edge at x $x um"
    write_db $placed_db
  }
  cut_scan_enable {
    # Cut the scan enable of the first scan flop by name, which leaves its chain stitched
    read_db $final_db
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [list [plain_name $inst] $inst]
      }
    }
    lassign [lindex [lsort -index 0 $flops] 0] name flop
    set iterm [$flop findITerm SE]
    puts "Cut [[$iterm getNet] getName] at the SE pin of $name"
    $iterm disconnect
    write_db $final_db
  }
  bad_spare {
    # Move an input of group 01's first NAND2 onto group 02's tie net
    read_db $final_db
    set block [ord::get_db_block]
    set spare [$block findInst spare_g01_nand2_1]
    set other [$block findNet spare_g02_tie]
    if {$spare eq "NULL" || $other eq "NULL"} {
      error "$final_db has no spare_g01_nand2_1 or no spare_g02_tie"
    }
    set iterm [$spare findITerm B]
    set old [$iterm getNet]
    move_pin $iterm $other
    puts "Moved spare_g01_nand2_1/B from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to spare_g02_tie"
    write_db $final_db
  }
  spare_flop_function_d {
    # Hang the D of group 01's first spare flop on the D net of the nearest function flop
    read_db $placed_db
    set block [ord::get_db_block]
    set spare [$block findInst spare_g01_sdfh_1]
    if {$spare eq "NULL"} {
      error "$placed_db has no spare_g01_sdfh_1"
    }
    lassign [$spare getLocation] x y
    set nearest {}
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]] ||
          [[$inst findITerm D] getNet] eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $inst]
      }
    }
    set flop [lindex $nearest 1]
    set net [[$flop findITerm D] getNet]
    move_pin [$spare findITerm D] $net
    puts "Moved spare_g01_sdfh_1/D to [$net getName], the D net of [plain_name $flop]"
    write_db $placed_db
  }
  unreset_ready {
    # Drop the reset of the register behind vis_ready
    set file rtl/pri_distributor.sv
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regsub -all {\n[ \t]*ready_q <= 1'b0;} $text {} planted] != 1} {
      error "$file no longer resets ready_q in one place, so this fault needs a new site"
    }
    set channel [open $file w]
    puts -nonewline $channel $planted
    close $channel
    puts "Removed the reset of ready_q from $file"
  }
  default {
    error "no fault named $fault"
  }
}
