# Globally placed database: every endpoint constrained, every supply pin connected

source flow/libs.tcl
read_db build/$level/3_global.odb
read_sdc constraints/$level.flow.sdc

# Unconstrained endpoints
sta::with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count]} {
  puts $unconstrained
  error "check_global: $count unconstrained endpoints"
}

# Supply pins
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      puts "check_global: [$inst getName]/[[$pin getMTerm] getName] unconnected"
      incr floating
    }
  }
}
if {$floating > 0} {
  error "check_global: $floating supply pins unconnected"
}
puts "check_global: every endpoint constrained, every supply pin connected"
