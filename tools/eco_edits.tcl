# Placement and routing of a small edit on a routed database, for eco/functional_eco.tcl: the layout tool's
# follow_edits places the cells that changed and routes the nets that changed. Its first call opens the session.

proc eco_edits_open {} {
  follow_edits
}

proc eco_edits_place_route {} {
  return [follow_edits -detailed]
}
