# Deliberate test fault: the eight-cell derivative placed in the base's outline, whose netlist
# then fills about 58% of the core. Its placement replaces the derivative's own, so that the
# floorplan check reads it against the derivative's settings. Arguments: a scratch build folder
# and the derivative's placed DEF, which is overwritten.
set -e
scratch=$1
placed=$2
test -n "$scratch" && test -f "$placed"
base_core=$(sed -n 's/^export FLOORPLAN_CORE_SIZE = //p' flow/config.mk)
test -n "$base_core"
make BLOCK=fornax_lnk8 FLOW_DIR="$scratch" FLOORPLAN_CORE_SIZE="$base_core" place
cp "$scratch/place.def" "$placed"
