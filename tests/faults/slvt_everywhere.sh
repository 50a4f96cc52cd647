#!/bin/sh
# Deliberate test fault: every LVT and RVT cell of a layout becomes its SLVT twin, so the SLVT
# share check must fail. Edits the DEF given as the first argument in place.
set -e
sed -i -E '/^COMPONENTS /,/^END COMPONENTS/ s/^( +- [^ ]+ [A-Za-z0-9_]+_ASAP7_75t)_(L|R) /\1_SL /' "$1"
