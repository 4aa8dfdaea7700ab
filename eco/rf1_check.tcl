# Design rule check around the changed nets with the router's own checker,
# on the edited database, where the held wires are the nets that they are.
# DATABASE, BOXES (x0 y0 x1 y1 ... in database units) and OUT (a prefix) in
# the environment; each box writes OUT_<n>.rpt.
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} {
    error "rf1_check: the database has no gcell grid"
}
set index 0
foreach {x0 y0 x1 y1} $::env(BOXES) {
    drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $::env(OUT)_$index.rpt -marker_name rf1_$index
    incr index
}
puts "rf1_check: $index boxes checked"
