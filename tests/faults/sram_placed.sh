#!/bin/sh
# Deliberate test fault: one SRAM of a routed layout loses its fixed status (PLACED in place of
# FIXED, same place), as an ECO round's legalization once left it, so the routed floorplan check
# must fail. Edits the DEF given as the first argument in place, and stops if no SRAM changed.
set -e
sed -i -E '/^COMPONENTS /,/^END COMPONENTS/ {0,/^( +- [^ ]+ fakeram_256x64 \+ )FIXED /s//\1PLACED /}' "$1"
grep -q -E '^ +- [^ ]+ fakeram_256x64 \+ PLACED ' "$1"
