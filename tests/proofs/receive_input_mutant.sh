#!/usr/bin/env bash
# Equivalence of er_receive_input with one line added, from the all-zero state
# with every input free: exit 0 when proved equal, 1 otherwise.
# usage: receive_input_mutant.sh PATCH OUT_DIR
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
patch_file=$(realpath "$1")
out=$2
rm -rf "$out" && mkdir -p "$out/a/rtl/top"
cp "$root/rtl/top/er_receive_input.v" "$out/a/rtl/top/"
patch -s -d "$out/a" -p1 < "$patch_file"
sed 's/^module er_receive_input (/module er_receive_input_mutant (/' "$out/a/rtl/top/er_receive_input.v" > "$out/mutant.v"

cat > "$out/miter.ys" <<YS
read_verilog $root/rtl/top/er_route_lookup.v
read_verilog $root/rtl/top/er_receive_input.v
read_verilog $out/mutant.v
hierarchy -check
proc
flatten
opt_clean
setundef -init -zero
miter -equiv -flatten er_receive_input er_receive_input_mutant miter
hierarchy -top miter
techmap
aigmap
opt_clean
setundef -init -zero
write_aiger -zinit $out/miter.aig
YS
yosys -q "$out/miter.ys" > "$out/yosys.log" 2>&1 || { tail -n 20 "$out/yosys.log"; exit 2; }
yosys-abc -c "read_aiger $out/miter.aig; print_stats; pdr" | tee "$out/pdr.log"
if grep -q "Property proved" "$out/pdr.log"; then
    echo "PROVED EQUAL: $(basename "$patch_file")"
    exit 0
elif grep -q "Output 0 of miter .* was asserted\|is asserted\|Counter-example" "$out/pdr.log"; then
    echo "DIFFERS: $(basename "$patch_file")"
    exit 1
fi
echo "UNDECIDED: $(basename "$patch_file")"
exit 2
