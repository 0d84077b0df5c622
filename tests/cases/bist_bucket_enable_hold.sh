#!/bin/sh
# BIST bucket enable held over a stop

# Copies the RTL from $1 to $2 and removes only the clearing of
# bist_bucket_enable in mbist_controller.v while BIST is not issuing (and at a
# core reset), so the enable keeps its last value. A BIST stopped by a reset
# while it issued to the bucket banks' words then leaves the enable high, and
# the next BIST's first cycle reads and checks one word it did not write.
set -eu

source_dir=$1
mutant_dir=$2

# Copy the sources
rm -rf "$mutant_dir"
mkdir -p "$mutant_dir"
cp "$source_dir"/*.v "$mutant_dir"/

# Drop the one clearing assignment
sed -i -e 's/^            bist_bucket_enable <= 1'"'"'b0;$/            ;/' "$mutant_dir/mbist_controller.v"

# Refuse a copy in which the pattern no longer matched, or matched elsewhere
fail() {
    echo "bist_bucket_enable_hold: $1" >&2
    exit 1
}
[ "$(grep -c "bist_bucket_enable <= 1'b0;" "$mutant_dir/mbist_controller.v")" -eq 0 ] || fail "the clearing assignment is still there"
[ "$(diff "$source_dir/mbist_controller.v" "$mutant_dir/mbist_controller.v" | grep -c '^[<>]')" -eq 2 ] || fail "more or less than one line changed"
changed=$(for file in "$source_dir"/*.v; do cmp -s "$file" "$mutant_dir/$(basename "$file")" || basename "$file"; done | tr '\n' ' ')
[ "$changed" = "mbist_controller.v " ] || fail "unexpected set of changed files: $changed"
echo "bist_bucket_enable_hold: bist_bucket_enable is no longer cleared in $mutant_dir"
