#!/bin/sh
# Register file on the lookup clock

# Copies the RTL from $1 to $2 and moves only the clock of
# u_free_list.u_bitmap from clk to lookup_clk, the output of
# u_lookup_clock_gate. Every other register of the free list keeps clk.
set -eu

source_dir=$1
mutant_dir=$2

# Copy the sources
rm -rf "$mutant_dir"
mkdir -p "$mutant_dir"
cp "$source_dir"/*.v "$mutant_dir"/

# Give the free list a separate clock input for the bitmap
sed -i \
    -e 's/^\(    input  wire         clk,\)$/\1\n    input  wire         bitmap_clk,/' \
    -e '/bitmap_ram u_bitmap (/,/);/s/\.clk             (clk),/.clk             (bitmap_clk),/' \
    "$mutant_dir/free_list.v"

# Feed it from the lookup clock gate
sed -i \
    -e '/free_list u_free_list (/,/);/s/^\(        \.clk               (clk),\)$/\1\n        .bitmap_clk        (lookup_clk),/' \
    "$mutant_dir/glassfish_ft.v"

# Refuse a copy in which a pattern no longer matched
fail() {
    echo "regfile_gated_clock: $1" >&2
    exit 1
}
[ "$(grep -c 'input  wire         bitmap_clk,' "$mutant_dir/free_list.v")" -eq 1 ] || fail "no bitmap_clk port in free_list.v"
[ "$(grep -c '(bitmap_clk)' "$mutant_dir/free_list.v")" -eq 1 ] || fail "u_bitmap is not on bitmap_clk"
[ "$(grep -c '\.bitmap_clk        (lookup_clk)' "$mutant_dir/glassfish_ft.v")" -eq 1 ] || fail "u_free_list gets no lookup_clk"
changed=$(for file in "$source_dir"/*.v; do cmp -s "$file" "$mutant_dir/$(basename "$file")" || basename "$file"; done | tr '\n' ' ')
[ "$changed" = "free_list.v glassfish_ft.v " ] || fail "unexpected set of changed files: $changed"
echo "regfile_gated_clock: u_free_list.u_bitmap clocked by lookup_clk in $mutant_dir"
