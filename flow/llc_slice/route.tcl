# rules held back from the global route
# While any overflow lasts, the global router gives a non-default rule up one
# net at a time and starts its rounds again after each (runs r28 and r48). The
# rules are taken off for the global route, kept as a property of each net,
# and put back for the detailed router (detail_route.tcl).
set held_rules 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    odb::dbStringProperty_create $net detail_route_rule [$rule getName]
    $net setNonDefaultRule NULL
    incr held_rules
  }
}
puts "route: non-default rules of $held_rules nets held back from the global route"
