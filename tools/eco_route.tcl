# The router's incremental session for the ECO, sourced by flow/eco.tcl
# follow_edits opens the session before the edits. Called again after them, it places the changed cells (fillers
# give way) and routes the changed nets globally, and returns a dict of overflow and estimated slack.
proc open_edit_session {} {
    follow_edits
}

proc route_edits {} {
    set figures [follow_edits]
    return [join [lmap {key value} $figures { format "%s %s" $key $value }] {, }]
}
