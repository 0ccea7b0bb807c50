#!/bin/sh
set -u
work=${1:-build/stamps_check}
repo=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)
tree=$work/tree

# STAGE OUTPUTS
# Every output, in the order the flow writes them
PART_OUTPUTS="1_synth.v 2_2_scan.odb 3_1_global_place.odb 3_2_place.odb 4_1_tree.odb 4_1_cts.odb
  5_1_global_route.odb 5_2_route.odb 5_3_fill.odb 5_4_eco.odb 5_5_patch.odb 6_final.odb 6_final.def 6_final.v
  rbf_part_slow.spef rbf_part_typical.spef rbf_part_fast.spef 6_final.gds rbf_part.lef rbf_part_slow.lib
  rbf_part_typical.lib rbf_part_fast.lib"
TOP_OUTPUTS="1_synth.v 2_2_scan.odb 3_2_place.odb 4_1_cts.odb 5_1_global_route.odb 5_2_route.odb
  5_3_fill.odb 5_4_eco.odb 5_5_patch.odb 5_6_flat.odb 6_final.odb 6_final.def 6_final.v 6_final_slow.spef
  6_final_fast.spef 6_final.gds"

# The first output of each rule
PART_STAGES="1_synth.v 2_2_scan.odb 3_1_global_place.odb 3_2_place.odb 4_1_tree.odb 4_1_cts.odb
  5_1_global_route.odb 5_2_route.odb 5_3_fill.odb 5_4_eco.odb 5_5_patch.odb 6_final.odb 6_final.gds rbf_part.lef"
TOP_STAGES="1_synth.v 2_2_scan.odb 3_2_place.odb 4_1_cts.odb 5_1_global_route.odb 5_2_route.odb
  5_3_fill.odb 5_4_eco.odb 5_5_patch.odb 5_6_flat.odb 6_final.odb 6_final.gds"
HELD_VIEWS="-o build/flow/rbf_part/rbf_part.lef -o build/flow/rbf_part/rbf_part_slow.lib
  -o build/flow/rbf_part/rbf_part_fast.lib"

flow_make() {
  env -i PATH="$PATH" make -C "$tree" --no-print-directory "$@"
}

paths() {
  level=$1
  shift
  for output in "$@"; do echo build/flow/$level/$output; done
}

# Copies the working tree with new dates, as a fresh checkout has, and plants
# the fault, if any, in the copy's flow.mk
lay_tree() {
  mkdir -p "$tree/build"
  tar -C "$repo" --exclude=./build --exclude=./.git -cf - . | tar -C "$tree" -xmf - || return 1
  if [ -n "$fault" ]; then
    sed -i "$fault" "$tree/flow/flow.mk"
    cmp -s "$repo/flow/flow.mk" "$tree/flow/flow.mk" && { echo "fault not planted: $fault"; return 1; }
  fi
  return 0
}

# Every output must be up to date. One make call checks them all.
expect_built() {
  step=$1
  shift
  if flow_make -q "$@" $(paths rbf_part $PART_OUTPUTS) $(paths kahayan_rbf $TOP_OUTPUTS) \
      > "$work/make.log" 2>&1 && [ ! -s "$work/make.log" ]; then
    echo "PASS stamps/$step: every output up to date"
    return 0
  fi
  echo "FAIL stamps/$step: out of date or not judged"
  sed 's/^/  /' "$work/make.log"
  stale "$PART_STAGES" "$TOP_STAGES" "$@" | sed 's/^/  + /'
  return 1
}

# Lists the stages that make -q finds out of date, one call each, because
# make -n does not follow a grouped rule to the rules after it
stale() {
  part_goals=$1 top_goals=$2
  shift 2
  : > "$work/make.err"
  for path in $(paths rbf_part $part_goals) $(paths kahayan_rbf $top_goals); do
    flow_make -q "$@" $path > "$work/make.log" 2>&1
    status=$?
    if [ $status -eq 1 ] && [ ! -s "$work/make.log" ]; then
      echo ${path#build/flow/}
    elif [ $status -ne 0 ] || [ -s "$work/make.log" ]; then
      echo "ERROR ${path#build/flow/}"
      cat "$work/make.log" >> "$work/make.err"
    fi
  done
}

# Exactly the expected stages must be out of date
expect_stale() {
  step=$1 expected=$2 part_goals=$3 top_goals=$4
  shift 4
  stale "$part_goals" "$top_goals" "$@" | sort > "$work/stale.txt"
  printf '%s\n' $expected | sed '/^$/d' | sort > "$work/expected.txt"
  if cmp -s "$work/stale.txt" "$work/expected.txt"; then
    echo "PASS stamps/$step: $(grep -c . "$work/stale.txt") stages out of date, as expected"
    return 0
  fi
  echo "FAIL stamps/$step: out of date (+) or kept (-) against the expectation"
  diff "$work/expected.txt" "$work/stale.txt" | sed -n 's/^> /  + /p; s/^< /  - /p'
  sed 's/^/  /' "$work/make.err"
  return 1
}

scenario() {
  rm -rf "$tree"
  lay_tree || { echo "FAIL stamps/setup: no tree at $tree"; return 1; }

  # BUILD OF EMPTY FILES
  mkdir -p "$tree/build/flow/rbf_part" "$tree/build/flow/kahayan_rbf"
  for path in $(paths rbf_part $PART_OUTPUTS) $(paths kahayan_rbf $TOP_OUTPUTS); do
    touch "$tree/$path"
  done
  flow_make flow-stamps-adopt > "$work/adopt.log" 2>&1 \
    || { echo "FAIL stamps/adopt: see $work/adopt.log"; return 1; }
  expect_built adopted || return 1

  # FRESH CHECKOUT
  lay_tree || { echo "FAIL stamps/setup: no tree at $tree"; return 1; }
  expect_built new_dates || return 1

  # SAME CONTENT, NEW DATE
  touch "$tree/flow/eco.tcl"
  expect_built touched || return 1

  # NEW CONTENT
  # The partition's views feed the top's floorplan, so the whole top follows
  # unless the views are held with -o.
  echo "# stamps check" >> "$tree/flow/eco.tcl"
  top_after_synth=$(paths kahayan_rbf $TOP_STAGES | sed '/1_synth/d; s|^build/flow/||')
  expect_stale edited "rbf_part/5_4_eco.odb rbf_part/5_5_patch.odb rbf_part/6_final.odb rbf_part/6_final.gds rbf_part/rbf_part.lef
    $top_after_synth" "$PART_STAGES" "$TOP_STAGES" || return 1
  expect_stale edited_views_held "kahayan_rbf/5_4_eco.odb kahayan_rbf/5_5_patch.odb kahayan_rbf/5_6_flat.odb
    kahayan_rbf/6_final.odb kahayan_rbf/6_final.gds" "" "$TOP_STAGES" $HELD_VIEWS || return 1

  # REVERTED BEFORE A BUILD
  cp "$repo/flow/eco.tcl" "$tree/flow/eco.tcl"
  expect_built reverted || return 1

  # TRIAL SETTING
  expect_stale trial_routed "rbf_part/6_final.odb rbf_part/6_final.gds rbf_part/rbf_part.lef $top_after_synth" \
    "$PART_STAGES" "$TOP_STAGES" PART_ROUTED=5_3_fill || return 1
  expect_built after_trial || return 1
}

start=$(date +%s)
status=0

fault=""
scenario || status=1

# PLANTED FAULTS
# The scenario above must fail when the partition's ECO stage takes
# flow/eco.tcl by date again, when it loses its stamp and when -q drops the
# stamps that it replaces.
fault_date='s|^\($(PART_DIR)/5_4_eco\.odb: .*\)$|\1 flow/eco.tcl|'
fault_unstamped='s|^\($(PART_DIR)/5_4_eco\.odb: .*\) $(PART_STAMPS)/5_4_eco\.sha$|\1|'
fault_dry='s/^stamp_dry = .*/stamp_dry =/'
for planted in date unstamped dry; do
  eval fault=\$fault_$planted
  log=$work/fault_$planted.log
  if scenario > "$log" 2>&1; then
    echo "FAIL stamps/fault_$planted: the check passed with the fault planted, see $log"
    status=1
  elif grep -q '^FAIL stamps/setup\|^FAIL stamps/adopt\|fault not planted' "$log"; then
    echo "FAIL stamps/fault_$planted: the fault could not be planted, see $log"
    status=1
  else
    echo "PASS stamps/fault_$planted: caught at $(sed -n 's/^FAIL stamps\/\([a-z_]*\):.*/\1/p' "$log")"
  fi
done

rm -rf "$tree"
echo "stamps check $( [ $status -eq 0 ] && echo passed || echo failed ) in $(( $(date +%s) - start )) s"
exit $status
