# Layout session for the own checks

if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
set repo_root [file normalize [file join [file dirname [info script]] ..]]
set scratch [file join $repo_root build checks]
file mkdir $scratch

suppress_message STA 1212

# Report a failure and stop. Status 2 tells the shell line at the top of
# each script that the verdict has been printed.
proc give_up {tag reason} {
  puts "$tag: FAIL $reason"
  puts "$tag: FAIL"
  exit 2
}

# read both threshold flavours and the SRAMs at one corner
proc read_libraries {tag corner {scene ""}} {
  set directory $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  # use the releases that the platform lists
  foreach flavour {LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $directory/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        give_up $tag "no single $group $flavour $corner Liberty of release $release in $directory"
      }
      lappend files [lindex $found 0]
    }
  }
  # The SRAMs have a typical view only, which serves at both corners.
  foreach macro {fakeram7_64x28 fakeram7_64x21} {
    lappend files $directory/$macro.lib
  }
  foreach file $files {
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
  puts "$tag: read [llength $files] Liberty files at $corner"
}

# check that every cell in the database has a Liberty view
proc check_liberty {tag block} {
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [dict exists $missing $name]} {
      continue
    }
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
      dict set missing $name 1
    }
  }
  if {[dict size $missing]} {
    give_up $tag "no Liberty view of [dict keys $missing]"
  }
}

# look for routed signal wires
proc is_routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Count the register clock pins on buffered nets. Before clock tree
# synthesis the gates and entry muxes drive every sink directly.
proc tree_sinks {} {
  set count 0
  foreach pin [all_registers -clock_pins] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      if {[regexp {^(BUF|HB|INV|CKINV)} [get_property [get_cells -of_objects $driver] ref_name]]} {
        incr count
      }
    }
  }
  return $count
}

# Read parasitics from SPEF where given, else extract them from a routed
# database, else estimate them from placement. An extraction is written out
# once and read into every corner.
proc read_parasitics {tag block spef_by_scene} {
  global scratch
  set given 0
  dict for {scene spef} $spef_by_scene {
    if {$spef ne ""} {
      incr given
    }
  }
  if {$given} {
    dict for {scene spef} $spef_by_scene {
      if {$spef eq "" || ![file exists $spef]} {
        give_up $tag "no SPEF for corner $scene"
      }
      puts "$tag: reading $spef for $scene"
      if {[dict size $spef_by_scene] > 1} {
        read_spef -corner $scene $spef
      } else {
        read_spef $spef
      }
    }
    return "SPEF"
  }
  if {[is_routed $block]} {
    set spef [file join $scratch [$block getName]_extracted.spef]
    puts "$tag: extracting parasitics from the routed wires"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    dict for {scene unused} $spef_by_scene {
      if {[dict size $spef_by_scene] > 1} {
        read_spef -corner $scene $spef
      } else {
        read_spef $spef
      }
    }
    return "extracted"
  }
  puts "$tag: estimating parasitics from placement"
  estimate_parasitics -placement
  return "placement estimate"
}
