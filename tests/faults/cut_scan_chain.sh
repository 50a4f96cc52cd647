#!/bin/sh
# Deliberate test fault: the scan input of the first scan flop in a netlist is tied low, which
# cuts its chain, so the scan flush must fail. Edits the netlist given as the first argument in
# place.
set -e
grep -q '\.SI(' "$1"
sed -i "0,/\.SI([^)]*)/ s//.SI(1'b0)/" "$1"
