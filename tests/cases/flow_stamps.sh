#!/usr/bin/env bash
# Stage stamps on a scratch copy of the project and placeholder results. STAMPS_SCRIPT selects the
# script under test.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
script=$(realpath "${STAMPS_SCRIPT:-$root/scripts/flow_stamps.py}")

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
project=$scratch/project
results=$scratch/flow/results/asap7/eyre_bpu/base
logs=$scratch/flow/logs/asap7/eyre_bpu/base
mkdir -p "$project" "$results" "$logs"
cp -r "$root/flow" "$root/rtl" "$root/constraints" "$project/"

# PLACEHOLDER RESULTS BY STAGE
synthesis="1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc mem.json clock_period.txt"
floorplan="2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc"
placement="3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb 3_6_place_repair_timing.odb 3_place.odb 3_place.sdc"
clock_tree="4_1_cts.odb 4_cts.odb 4_cts.sdc"
global_route="5_1_grt.odb 5_1_grt.sdc route.guide"
detailed_route="5_2_route_drt.odb 5_2_route.spef 5_2_route.odb"
finish="5_3_fillcell.odb 5_route.odb 5_route.sdc 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.spef 6_final.gds"
stages=(synthesis floorplan placement clock_tree global_route detailed_route finish)

fail() {
  echo "FAILED: $*"
  exit 1
}

stamps() {
  python3 "$script" --project "$project" --threads "${threads:-2}" "$@" "$results"
}

# Placeholders for the stages missing, dated long ago, as a run of the flow leaves them
make_placeholders() {
  local stage name
  for stage in "${stages[@]}"; do
    for name in ${!stage}; do
      [ -e "$results/$name" ] || echo "placeholder $name" > "$results/$name"
    done
  done
  [ -e "$logs/6_report.log" ] || echo "placeholder" > "$logs/6_report.log"
  find "$results" "$logs" -type f ! -name flow_stamps.json -exec touch -d "2001-01-01 00:00" {} +
}

# Placeholders and their stamps
make_results() {
  make_placeholders
  stamps record
}

stage_files() {
  echo ${!1}
  [ "$1" != finish ] || echo 6_report.log
}

result_path() {
  if [ "$1" = 6_report.log ]; then echo "$logs/$1"; else echo "$results/$1"; fi
}

expect_kept() {
  local stage name
  for stage in "$@"; do
    for name in $(stage_files "$stage"); do
      [ -e "$(result_path "$name")" ] || fail "$name of the ${stage/_/ } was removed"
    done
  done
}

expect_removed() {
  local stage name
  for stage in "$@"; do
    for name in $(stage_files "$stage"); do
      [ ! -e "$(result_path "$name")" ] || fail "$name of the ${stage/_/ } was kept"
    done
  done
}

# No input and no result of an earlier stage may be newer than a result.
expect_dates() {
  local previous="" stage name path newer
  for stage in "${stages[@]}"; do
    for name in $(stage_files "$stage"); do
      path=$(result_path "$name")
      newer=$(find "$project" $previous -type f -newer "$path" -print -quit)
      [ -z "$newer" ] || fail "$newer is newer than $name"
    done
    for name in ${!stage}; do
      previous="$previous $results/$name"
    done
  done
}

expect_output() {
  grep -qF "$1" "$scratch/sync.txt" || fail "sync did not print '$1'"
}

sync_results() {
  stamps sync | tee "$scratch/sync.txt"
}

# (1) NEW DATES ON EVERY INPUT
make_results
sleep 0.1
find "$project" -type f -exec touch {} +
sync_results
expect_output "all stages up to date"
expect_kept "${stages[@]}"
expect_dates
echo "--- new dates only: every result kept and dated after its inputs"

# (2) CLOCK TREE HOOK CHANGED
echo 'puts "post-tree hook"' >> "$project/flow/cts_post.tcl"
sync_results
expect_output "clock tree runs: flow/cts_post.tcl changed"
expect_kept synthesis floorplan placement
expect_removed clock_tree global_route detailed_route finish
echo "--- cts_post.tcl changed: clock tree and later stages removed, placement kept"

# (3) DETAILED ROUTE SECTION CHANGED
make_results
sed -i 's/^export EYRE_ROUTE_SETUP_MARGIN = 5$/export EYRE_ROUTE_SETUP_MARGIN = 7/' "$project/flow/config.mk"
grep -q "^export EYRE_ROUTE_SETUP_MARGIN = 7$" "$project/flow/config.mk" || fail "config.mk edit did not apply"
sync_results
expect_output "detailed route runs: flow/config.mk DETAILED ROUTE changed"
expect_kept synthesis floorplan placement clock_tree global_route
expect_removed detailed_route finish
echo "--- DETAILED ROUTE section changed: detailed route and finish removed"

# (4) THREAD COUNT
make_results
threads=3 sync_results
expect_output "detailed route runs: NUM_CORES changed"
expect_kept synthesis floorplan placement clock_tree global_route
expect_removed detailed_route finish
echo "--- thread count changed: detailed route and finish removed"

# (5) NOTE IN THE CONFIGURATION
make_results
sed -i 's/^# SYNTHESIS$/&\n# The FTQ stays in flops./' "$project/flow/config.mk"
grep -q "^# The FTQ stays in flops.$" "$project/flow/config.mk" || fail "config.mk note did not apply"
sync_results
expect_output "all stages up to date"
expect_kept "${stages[@]}"
echo "--- comment added to config.mk: every result kept"

# (6) UNPLACED HEADING AND HOOK
cp "$project/flow/config.mk" "$scratch/config.mk"
printf '# SIGNOFF\nexport SIGNOFF_LIMIT = 1\n' >> "$project/flow/config.mk"
! stamps sync > "$scratch/sync.txt" 2>&1 || fail "sync accepted the heading SIGNOFF"
expect_output "heading 'SIGNOFF' is not placed in a stage"
cp "$scratch/config.mk" "$project/flow/config.mk"
printf 'export POST_LEC_TCL = $(FLOW_SCRIPTS)/pins.tcl\n' >> "$project/flow/config.mk"
! stamps sync > "$scratch/sync.txt" 2>&1 || fail "sync accepted the hook POST_LEC_TCL"
expect_output "hook variable POST_LEC_TCL is not placed in a stage"
expect_kept "${stages[@]}"
echo "--- unknown heading and hook variable refused, results kept"

# (7) PARTIAL STAGE
# A stopped global route leaves route.guide without 5_1_grt.odb: it is not recorded, and it reruns.
cp "$scratch/config.mk" "$project/flow/config.mk"
make_results
rm "$results/5_1_grt.odb"
stamps record > "$scratch/sync.txt"
expect_output "recorded synthesis, floorplan, placement, clock tree"
grep -q "global route" "$scratch/sync.txt" && fail "a global route without 5_1_grt.odb was recorded"
sync_results
expect_output "global route runs: no stamp"
expect_removed global_route detailed_route finish
echo "--- partial global route: not recorded, rerun"

# (8) EDIT DURING A RUN
# A hook edited between the sync and the record of a run stays changed for the next run.
make_results
sync_results
echo "# edited during the run" >> "$project/flow/grt_post.tcl"
stamps record --after-sync > /dev/null
sync_results
expect_output "global route runs: flow/grt_post.tcl changed"
echo "--- hook edited during a run: rerun by the next"

# (9) CLEAN BUILD
# A clean checkout has no results folder before its first run. The sync must leave what the record
# after the run needs, and the next sync must keep every stage that the run made.
rm -rf "$scratch/flow"
sync_results
expect_output "synthesis runs: no stamp"
mkdir -p "$results" "$logs"
make_placeholders
stamps record --after-sync > "$scratch/sync.txt" 2>&1 || fail "record after the first sync of a clean build: $(tail -1 "$scratch/sync.txt")"
sync_results
expect_output "all stages up to date"
expect_kept "${stages[@]}"
echo "--- clean build: the first run is recorded, and the next sync keeps it"

# (10) SCRIPT RUN IN A SESSION OF ITS OWN
# The route repair runs the extraction in a new OpenROAD session; its script is an input of the route.
make_results
echo "# edited extraction" >> "$project/flow/extract_route.tcl"
sync_results
expect_output "detailed route runs: flow/extract_route.tcl changed"
expect_kept synthesis floorplan placement clock_tree global_route
expect_removed detailed_route finish
echo "--- extraction script changed: detailed route and finish removed"

echo "flow stamps test passed"
