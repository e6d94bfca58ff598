# Via cut resistances for the top's extraction
#
# The platform's setRC.tcl, which every stage sources, sets the resistance of
# the cuts Via1 to TopVia2 to a tenth of the tech LEF's (2 ohm against 20 for
# Via1 to Via4), and extraction takes the database's figures. Sign-off
# extracts with the kit's figures, and on R38's routed top the flow's own
# extraction read setup -0.166 ns where sign-off read -0.460 ns, on a path
# through long spine wires. With the tech LEF's figures the clock ECO stage's
# extraction of the same database read -0.460 ns, as sign-off did (R39).
#
# Each cut layer's resistance is read from the tech LEF and set in the
# database before extraction; a cut layer without one stops the stage. The
# global-route estimate takes its via resistance from set_layer_rc, which
# setRC.tcl also sets to a tenth; it keeps those figures (groute_top.tcl, R42).
proc kit_cut_resistances {} {
  global tech_lef
  set channel [open $tech_lef]
  set text [read $channel]
  close $channel
  set layer ""
  set cut 0
  set found [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line] && $layer ne ""} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      if {$cut && ![dict exists $found $layer]} {
        error "cut layer $layer has no resistance in $tech_lef"
      }
      set layer ""
      set cut 0
    }
  }
  foreach layer {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {![dict exists $found $layer]} {
      error "no resistance for $layer in $tech_lef"
    }
  }
  return $found
}

proc kit_via_resistance {} {
  set found [kit_cut_resistances]
  dict for {layer ohms} $found {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  puts "via resistance from the tech LEF: $found"
}
