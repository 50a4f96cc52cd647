# Deliberate test fault: the eight-cell derivative placed in the base's outline, whose netlist
# then fills about 58% of the core. Its placement replaces the derivative's own, so that the
# floorplan check reads it against the derivative's settings.
set -e
base_core=$(sed -n 's/^export FLOORPLAN_CORE_SIZE = //p' flow/config.mk)
test -n "$base_core"
make BLOCK=fornax_lnk8 FLOW_DIR=build/flow8_base_outline FLOORPLAN_CORE_SIZE="$base_core" place
cp build/flow8_base_outline/place.def build/flow8/place.def
