source [file join [file dirname [info script]] .. common stage.tcl]

set tile_master [setting TILE_MACRO]
set bank_master [setting BANK_MACRO]
set staging_master [setting STAGING_MACRO]

# One scene per mode and corner, named as the common stages name them
# (func, func_fast). The cells' own views come first, whose units the
# constraints take, then the SRAMs' typical views, which serve every corner,
# and the tile's view of the corner.
proc read_top_timing {{corners slow}} {
  set ::flow_scenes {}
  foreach corner $corners {
    set libs [concat [setting [string toupper $corner]_LIB_FILES] [setting SRAM_LIBS] \
      [setting TILE_[string toupper $corner]_LIB]]
    foreach lib $libs {
      if {![info exists ::read_libs($lib)]} {
        read_liberty $lib
        set ::read_libs($lib) 1
      }
    }
    dict set ::corner_libs $corner $libs
  }
  foreach mode [setting SDC_MODES] {
    read_constraints $mode [file join [setting SDC_DIR] $mode.sdc]
  }
  foreach corner $corners {
    foreach mode [setting SDC_MODES] {
      set scene [expr {$corner eq "slow" ? $mode : "${mode}_$corner"}]
      define_scene $scene -mode $mode -liberty [dict get $::corner_libs $corner]
      lappend ::flow_scenes $scene
    }
  }
  source [setting SET_RC_TCL]
  set_dont_use [concat [setting DONT_USE_CELLS] [setting NO_SCAN_TWIN]]
}

proc open_top_stage {{corners slow}} {
  set input [setting STAGE_INPUT]
  if {[file extension $input] eq ".v"} {
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
      read_lef $lef
    }
    read_verilog $input
    link_design [setting DESIGN_NAME]
  } else {
    read_db $input
  }
  read_top_timing $corners
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc tile_number {inst} {
  regexp {(\d+)\D*$} [$inst getName] -> number
  return $number
}

proc instances_of {master} {
  return [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? $inst : ""}
  }] {}]
}

# A macro is placed at the first origin at or above and right of the one
# asked for that lies on the rows' sites and puts its signal pins on their
# layers' tracks. The tracks repeat with the sites every few steps, so a
# window of eight sites and eight rows always holds one.
proc track_offset {iterm} {
  set block [ord::get_db_block]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set grid [$block findTrackGrid $layer]
      set pin [$iterm getBBox]
      if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
      } else {
        lassign [$grid getGridPatternY 0] origin count step
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      }
      return [expr {($centre - $origin) % $step}]
    }
  }
  return 0
}

proc reference_pins {inst} {
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {![dict exists $pins [$box getDirection]]} {
      dict set pins [$box getDirection] $iterm
    }
  }
  return [dict values $pins]
}

proc place_on_grid {inst x y orient} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set column [expr {int(ceil(double([ord::microns_to_dbu $x] - [$core xMin]) / $site_width))}]
  set row [expr {int(ceil(double([ord::microns_to_dbu $y] - [$core yMin]) / $row_height))}]
  set pins [reference_pins $inst]
  $inst setOrient $orient
  for {set j 0} {$j < 8} {incr j} {
    for {set i 0} {$i < 8} {incr i} {
      set origin_x [expr {[$core xMin] + ($column + $i) * $site_width}]
      set origin_y [expr {[$core yMin] + ($row + $j) * $row_height}]
      $inst setLocation $origin_x $origin_y
      set off 0
      foreach pin $pins {
        incr off [track_offset $pin]
      }
      if {$off == 0} {
        place_macro -macro_name [$inst getName] -location [list [microns $origin_x] [microns $origin_y]] \
          -orientation $orient -exact
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "no origin near ($x, $y) puts [$inst getName] on sites and tracks"
}
