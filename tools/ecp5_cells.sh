#!/usr/bin/env bash
# usage: tools/ecp5_cells.sh OUTPUT
# Writes the ECP5 primitives that yosys knows as empty modules for read_slang: the
# blackbox library, plus the I/O register and buffer cells, which yosys defines as
# techmap wrappers, stripped to their ports and parameters.
set -euo pipefail

[[ $# -eq 1 ]] || { sed -n '2,5p' "$0" | sed 's/^# \{0,1\}//'; exit 2; }
library=$(yosys-config --datdir)/lattice
for file in cells_bb_ecp5.v cells_ff.vh cells_io.vh; do
    [[ -f $library/$file ]] || { echo "ecp5_cells: $library/$file not found" >&2; exit 2; }
done

{
    cat "$library/cells_bb_ecp5.v"
    sed -E -n 's/^(module [^;]*;( parameter [^;]*;)*).*$/(* blackbox *) \1 endmodule/p' "$library/cells_ff.vh" "$library/cells_io.vh"
} > "$1.$$.tmp"
mv "$1.$$.tmp" "$1"
