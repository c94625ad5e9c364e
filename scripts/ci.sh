#!/usr/bin/env bash
# The landing checks.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
STEP_LOGS=build/ci
source scripts/steps.sh

# The floorplan check must reject a layout whose clock pin has left its layer.
floorplan_rejects_bad_layout() {
  local results=build/flow-slice/results/asap7/tsd_slice/base
  sed '/^    - core_clk + NET core_clk/,/;/s/LAYER M4/LAYER M3/' "$results/3_3_place_gp.def" > build/ci/bad_pins.def
  if python3 scripts/check_floorplan.py --layout build/ci/bad_pins.def --config flow/slice/config.mk \
    --chains "$results/scan_chains.txt" > build/ci/bad_pins.out; then
    return 1
  fi
  grep '^FAIL  pins_layers' build/ci/bad_pins.out
}

# The top's check must reject a layout with one request pin moved from the notch to the die's left edge.
floorplan_rejects_bad_top() {
  local results=build/flow-top/results/asap7/tsd_top/base
  sed '/^    - req0_valid + NET req0_valid/,/;/s/FIXED ( -\?[0-9]* /FIXED ( 100 /' "$results/3_place.def" > build/ci/bad_top_pins.def
  if python3 scripts/check_floorplan.py --level top --layout build/ci/bad_top_pins.def --config flow/top/config.mk \
    --set FLOW_VARIANT=base --chains "$results/scan_chains.txt" --slice-lef build/views/tsd_slice.lef \
    --slice-chains build/flow-slice/results/asap7/tsd_slice/base/scan_chains.txt > build/ci/bad_top_pins.out; then
    return 1
  fi
  grep '^FAIL  pins_mesh_left' build/ci/bad_top_pins.out
}

# The compact top's check must reject a layout with one mesh pin a track further from the notch's corner.
floorplan_rejects_bad_compact() {
  if make ci-floorplan-compact-damaged SLICE_VIEWS_STAGE=3_place > build/ci/bad_compact_pins.out 2>&1; then
    return 1
  fi
  grep '^FAIL  pins_mesh_offsets' build/ci/bad_compact_pins.out && test "$(grep -c '^FAIL' build/ci/bad_compact_pins.out)" = 1
}

# The proof must fail on a netlist with one AND gate turned into an OR gate.
equivalence_rejects_bad_netlist() {
  if make ci-equivalence EQUIV_DAMAGE='0,/AND2x2_ASAP7_75t_L /s//OR2x2_ASAP7_75t_L /' EQUIV_FOLDER=equivalence/damaged; then
    return 1
  fi
  grep 'NOT-EQUIVALENT' build/equivalence/damaged/equivalence.log
}

# Every sign-off configuration, ECO 1's, the compact top's and the 1 GHz
# grade's too, must be readable. A shared part (*_common.toml, each grade's
# slice and modes in *_grade_*.toml, each outline's feed points in
# *_power.toml) is read through the configurations that include it. The
# grade's design files must be those that scripts/grade_designs.py writes.
validate_configurations() {
  local file
  for file in signoff/*.toml; do
    case $file in *_common.toml | *_grade_*.toml | *_power.toml) continue ;; esac
    signoff validate "$file" || return 1
  done
  python3 scripts/grade_designs.py --check
  python3 scripts/check_grades.py
}

# The grade check must reject a settings file whose ghz output budget differs from the configurations'.
grades_reject_bad_settings() {
  sed 's/^GRADE.ghz.TSD_SLICE_OUTPUT_PS = .*/GRADE.ghz.TSD_SLICE_OUTPUT_PS = 720/' flow/grades.mk > build/ci/bad_grades.mk
  ! cmp -s flow/grades.mk build/ci/bad_grades.mk || return 1
  if python3 scripts/check_grades.py --grades build/ci/bad_grades.mk > build/ci/bad_grades.out; then
    return 1
  fi
  grep 'FAIL, 2 misses' build/ci/bad_grades.out
}

step configurations validate_configurations
step configurations_bad_input grades_reject_bad_settings

# The epoch across core-domain resets from a four-state start; the sign-off
# command's coverage and mutants checks run the same bench in Verilator.
step epoch make epoch-bench

# FUNCTION
# The function checks read the RTL and the benches alone, so they run beside the layouts' steps.
group function step function make ci-function
function_checks=$!

# 1 GHZ GRADE
# The grade's layouts run beside release 1.2's, with which they share no results, views or netlists.
# Their floorplan check reads release 1.1's placed top and waits for the layouts below.
group ghz step early_ghz make ci-early-ghz SLICE_VIEWS_STAGE=3_place
ghz_layouts=$!

# LAYOUTS
step slice_flow make ci-slice-flow
step equivalence make ci-equivalence
step early make ci-early SLICE_VIEWS_STAGE=3_place
step early_compact make ci-early-compact SLICE_VIEWS_STAGE=3_place
step floorplan make ci-floorplan
step floorplan_top make ci-floorplan-top SLICE_VIEWS_STAGE=3_place
collect "$ghz_layouts" ghz
step floorplan_ghz make ci-floorplan-ghz SLICE_VIEWS_STAGE=3_place
step floorplan_bad_input floorplan_rejects_bad_layout
step floorplan_top_bad_input floorplan_rejects_bad_top
step floorplan_compact_bad_input floorplan_rejects_bad_compact
step equivalence_bad_input equivalence_rejects_bad_netlist

collect "$function_checks" function

summary
