#!/bin/sh
# Deliberate test fault: the clock buffers of the ungated core tree become SLVT, and the clock
# gates with the buffers behind them RVT, which opens a skew between the two beyond the target.
# The footprints stay the same, so the routed wires still fit. Edits the DEF given as the first
# argument in place.
set -e
sed -i -E '/^COMPONENTS /,/^END COMPONENTS/ {
    s/^( +- clkbuf_[0-9a-z_]+_clk_core [A-Za-z0-9]+_ASAP7_75t)_(L|R|SL) /\1_SL /
    t
    s/^( +- clkbuf_[0-9a-z_]+ [A-Za-z0-9]+_ASAP7_75t)_(L|R|SL) /\1_R /
    s/^( +- [^ ]+u_icg ICGx[0-9a-z]+_ASAP7_75t)_(L|R|SL) /\1_R /
}' "$1"
