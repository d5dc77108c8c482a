# Placement checks

set block [ord::get_db_block]
set faults {}

# Check that every macro is fixed inside the core and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    lappend faults "macro [$macro getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$macro getName] leaves the core"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend faults "macro [$macro getName] overlaps [$other getName]"
    }
  }
}

# Check that every supply pin has its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply net $net: $message"
  }
}

# Check for unconstrained endpoints
# A forwarded clock port is the source of its generated clock, and no data path ends there.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
set listing 0
foreach line [split $report \n] {
  if {[regexp {unconstrained endpoints} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    if {$endpoint ni $clock_ports} {
      lappend faults "endpoint $endpoint is unconstrained"
    }
  } else {
    set listing 0
  }
}

foreach fault $faults {
  puts "Placement check: $fault"
}
if {[llength $faults]} {
  error "placement checks: [llength $faults] faults"
}
puts "Placement checks: [llength $macros] macros, supplies and endpoints pass"
