# rules held back from the global route (route.tcl)
set block [ord::get_db_block]
set restored 0
foreach net [$block getNets] {
  set property [odb::dbStringProperty_find $net detail_route_rule]
  if {$property ne "NULL"} {
    $net setNonDefaultRule [$block findNonDefaultRule [$property getValue]]
    incr restored
  }
}
puts "detail route: non-default rules of $restored nets put back"

# feedthrough crossings
# Each crossing of an inner bank is about 178 um of M6 without a repeater. At
# single spacing its far end is estimated at about 80 ps of transition at SS,
# over the 75 ps of B0, and twice the spacing takes most of the coupling off.
# The rule is set for the detailed router only: the global router counts about
# two thirds of the M6 tracks over a block as taken, and with the rule on it
# gave the rule up one net at a time, for minutes each.
create_ndr -name feedthrough_crossing -spacing {M6 0.096}
set ruled 0
foreach net [$block getNets] {
  if {[string match *_crossing [$net getName]]} {
    assign_ndr -ndr feedthrough_crossing -net [$net getName]
    incr ruled
  }
}
if {$ruled != 1200} {
  error "detail route: $ruled feedthrough crossings found, expected 1200"
}
puts "detail route: $ruled feedthrough crossings at twice the M6 spacing"
