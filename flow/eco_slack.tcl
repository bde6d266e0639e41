# Slack at the slow and fast corners, and slew and capacitance counts, in lines that the ECO stage compares

proc report_corner_slack {label} {
  foreach {corner side check} {slow max setup fast min hold} {
    set scene [sta::find_scene $corner]
    set wns [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
    puts [format "%s: %s %s wns %.3f tns %.3f" $label $corner $check $wns $tns]
  }
  foreach check {slew capacitance} {
    puts [format "%s: max_%s violations %d" $label $check [sta::max_${check}_violation_count]]
  }
}
