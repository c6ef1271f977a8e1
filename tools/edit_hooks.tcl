# EDITS ON A ROUTED DESIGN
# follow_edits places the changed cells and routes the changed nets; its
# session is opened before the edits and closed by global_route.
proc begin_edits {} {
  follow_edits
}

proc end_edits {time_limit} {
  set outcome [follow_edits -detailed -route_args [route_options $time_limit]]
  puts "EDITS $outcome"
  global_route -end_incremental
}
