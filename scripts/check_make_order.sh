#!/usr/bin/env bash
# ===========================================================================
# check_make_order.sh : the ECO tile's views follow the frozen tile's abstract
# ===========================================================================
#
# Usage: scripts/check_make_order.sh CHECKOUT
#
# signoff-top-flow makes tile-abstract and tile-eco-views in one make, and
# the recipe of the ECO's views compares its abstract with the frozen
# tile's. Under make -jN that order must come from a prerequisite, not from
# the order of the goals. Dry runs of the two goals in an empty build folder,
# with the goals named in either order and make's prerequisites in their
# own, reversed and shuffled order (seeds 1 to 3), must each write the
# frozen abstract before the compare. The check fails when a dry run fails
# or when either line is missing from its output.

set -euo pipefail

checkout=${1:?usage: check_make_order.sh CHECKOUT}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

status=0
run=0
for goals in "tile-abstract tile-eco-views" "tile-eco-views tile-abstract"; do
  for shuffle in none reverse 1 2 3; do
    run=$((run + 1))
    name="goals '$goals', shuffle $shuffle"
    build=$work/build-$run
    log=$work/dry-$run.txt
    if ! make -C "$checkout" --no-print-directory -n -j2 --shuffle=$shuffle BUILD="$build" \
            $goals > "$log" 2>&1; then
        tail -5 "$log"
        echo "FAIL $name: the dry run failed"
        status=1
        continue
    fi
    frozen=$(grep -n "TILE_VIEW_DIR=$build/tile openroad .*flow/tile/abstract.tcl" "$log" | head -1 | cut -d: -f1)
    compare=$(grep -n "^cmp $build/tile/eco_views/acq_tile.lef $build/tile/acq_tile.lef" "$log" | head -1 | cut -d: -f1)
    if [ -z "$frozen" ] || [ -z "$compare" ]; then
        echo "FAIL $name: the dry run lacks the frozen abstract (line '${frozen}') or the compare (line '${compare}')"
        status=1
    elif [ "$frozen" -gt "$compare" ]; then
        echo "FAIL $name: the compare (line $compare) comes before the frozen abstract (line $frozen)"
        status=1
    else
        echo "$name: frozen abstract at line $frozen, compare at line $compare"
    fi
  done
done

if [ "$status" != 0 ]; then
    echo "check_make_order: FAIL"
    exit 1
fi
echo "check_make_order: PASS"
