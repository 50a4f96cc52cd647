#!/bin/sh
# Deliberate test fault: every clock gate of a netlist is enabled for good, so the registers
# behind them are clocked while the block idles and the idle power check must fail. Edits the
# netlist given as the first argument in place.
set -e
grep -q 'ICGx[0-9a-z]*_ASAP7_75t_[A-Z]* .*(\.ENA(' "$1"
sed -i -E "s/^( *ICGx[0-9a-z]+_ASAP7_75t_[A-Z]+ [^(]+\(\.ENA\()[^)]*\)/\11'b1)/" "$1"
