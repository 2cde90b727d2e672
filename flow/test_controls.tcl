# TEST CONTROLS IN REPAIR
# scan_en and test_mode are freed from case analysis for the repair alone.
# Held at 0, their trees show no transition and repair leaves them alone,
# while sign-off holds every pin of them to the slew limit (a few hundred SCE
# pins at 1.2 to 1.5 ns in the first full sign-off).
proc with_test_controls_free {script} {
  set controls [get_ports {scan_en test_mode}]
  unset_case_analysis $controls
  uplevel 1 $script
  set_case_analysis 0 $controls
}
