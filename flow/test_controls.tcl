# TEST CONTROLS IN REPAIR
# The functional constraints hold scan_en and test_mode at 0 by case
# analysis, so the timer sees no transition on their trees and the
# electrical repair leaves them alone, while sign-off holds every pin of those
# trees to the slew limit (a few hundred SCE pins at 1.2 to 1.5 ns in the
# first full sign-off). The two ports are freed for the repair alone.
proc with_test_controls_free {script} {
  set controls [get_ports {scan_en test_mode}]
  unset_case_analysis $controls
  uplevel 1 $script
  set_case_analysis 0 $controls
}
