#!/usr/bin/env bash
set -euo pipefail

kit_lib=$1
kit_lef=$2
flow_lib=$3
flow_lef=$4

# The 0.04 ns slew limit on the address and mask pins, which no cell meets at
# the slow corner, is raised to 0.2 ns, so that repair still drives those pins
# hard.
sed 's/max_transition *: *0\.04 *;/max_transition : 0.2 ;/' "$kit_lib" > "$flow_lib"

# Each input pin gets a gate area, so that antenna repair protects the nets
# into the macros.
awk '/^ *PIN /{pin=1} /DIRECTION INPUT/{if (pin) {print; print "      ANTENNAGATEAREA 0.06 ;"; next}} /^ *END /{pin=0} {print}' "$kit_lef" > "$flow_lef"
